#!/usr/bin/env python3
"""Layout picture of a placed level"""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, beside the kit's")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--hide", action="append", default=[], help="layer name to leave out, such as met4")
    args = parser.parse_args()

    # The reader takes LEF paths from the DEF's folder, so give them whole
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                       [os.path.join(CELLS, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                                        os.path.join(CELLS, "lef", "sky130_fd_sc_hd.lef")] + args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    print(f"layout_picture: reading {args.def_file}", flush=True)
    view = lay.LayoutView()
    view.load_layout(os.path.abspath(args.def_file), options, True)
    view.max_hier()

    # Hide the power grid's layers, so that cells and macros show
    if args.hide:
        for layer in view.each_layer():
            name = layer.source_name if hasattr(layer, "source_name") else layer.name
            if any(key in str(layer.source) or key in name for key in args.hide):
                layer.visible = False
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: wrote {args.png}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
