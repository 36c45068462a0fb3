#!/usr/bin/env python3
"""Holes in a level's routing layers"""

import argparse
import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")

# Drawing layer and smallest hole area (um2) of each routing layer, by the kit's DRC deck
# The kit's technology LEF gives the router these areas for met1 and met2 alone, so one net's wires and via pads
# can close a small loop in met3 to met5. Each hole is printed as "hole LAYER X Y AREA NET...", centre in um and
# area in um2, and any hole makes the exit status 1.
HOLE_RULES = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2), "met5": (72, 0.14)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, beside the kit's")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        [os.path.join(CELLS, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                         os.path.join(CELLS, "lef", "sky130_fd_sc_hd.lef")] + args.lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()
    dbu = layout.dbu

    found = 0
    for name, (number, limit) in HOLE_RULES.items():
        layer = layout.find_layer(number, 20)
        if layer is None:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        region.merge()
        for hole in region.holes().each():
            area = hole.area() * dbu * dbu
            if area >= limit:
                continue
            box = hole.bbox()
            probe = box.enlarged(2, 2)
            nets = set()
            iterator = top.begin_shapes_rec_touching(layer, probe)
            while not iterator.at_end():
                shape = iterator.shape()
                net = shape.property("net")
                if net is None:
                    # a via's pad: the net is a property of its instance in the top cell
                    for path in iterator.path():
                        instance = path.inst()
                        value = instance.property("net")
                        if value is not None:
                            net = value
                if net is not None:
                    nets.add(str(net))
                iterator.next()
            found += 1
            centre = box.center()
            print(f"hole {name} {centre.x * dbu:.3f} {centre.y * dbu:.3f} {area:.4f} {' '.join(sorted(nets)) or '-'}")
    print(f"holes: {found} under the kit's smallest area in {args.def_file}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
