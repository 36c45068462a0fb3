#!/usr/bin/env python3
"""GDS of a routed level"""

import argparse
import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")

# Metal layers whose pin shapes the top's router must see as drawn metal
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="GDS to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, beside the kit's")
    parser.add_argument("--cell-gds", action="append", default=[], help="GDS of a macro, beside the kit's cells")
    args = parser.parse_args()

    # Take the layer map and reader settings of the kit's technology, with the LEF paths given whole,
    # since the reader would take them from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        [os.path.join(CELLS, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                         os.path.join(CELLS, "lef", "sky130_fd_sc_hd.lef")] + args.lef]
    config.read_lef_with_def = False

    # Read the cells' layouts from their GDS in place of their LEF views
    config.macro_layout_files = [os.path.abspath(path) for path in
                                 [os.path.join(CELLS, "gds", "sky130_fd_sc_hd.gds")] + args.cell_gds]
    config.macro_resolution_mode = 2

    print(f"merge_gds: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()

    # Report cells that have no layout
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA_")]
    if empty:
        print(f"merge_gds: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}", flush=True)
        sys.exit(1)

    # Copy the level's pin shapes to the drawing layers
    copied = 0
    for name, number in PIN_LAYERS.items():
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to the drawing layers", flush=True)

    os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
    layout.write(args.gds)
    print(f"merge_gds: wrote {args.gds} with top cell {top.name}, {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
