#!/usr/bin/env python3
"""Layer-by-layer XOR of two top-level GDS files, with the macros' own layouts left out"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--skip-cell", action="append", default=[], help="cell whose contents are not compared")
    parser.add_argument("--boxes", type=int, default=12, help="boxes listed for each layer")
    parser.add_argument("--window", help="file of boxes in um, one 'x1 y1 x2 y2' a line; only shapes within them are compared")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"xor: {path} has no single top cell")
        layouts.append(layout)
    dbu = layouts[0].dbu

    # Read the window, if any
    window = None
    if args.window:
        window = db.Region()
        for line in open(args.window):
            if line.strip() and not line.startswith("#"):
                x1, y1, x2, y2 = (float(value) for value in line.split())
                window.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
        window.merge()
        if window.is_empty():
            sys.exit(f"xor: {args.window} holds no box")
        print(f"xor: window of {window.count()} shapes, {window.area() * dbu * dbu:.0f} um2, "
              f"bounding box {window.bbox().to_dtype(dbu)}", flush=True)

    # Gather every layer of either file, by layer and datatype
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    print(f"xor: {len(layers)} layers in {args.before} and {args.after}", flush=True)

    def region(layout, number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        top = layout.top_cell()
        if window is None:
            shapes = db.RecursiveShapeIterator(layout, top, index)
        else:
            shapes = db.RecursiveShapeIterator(layout, top, index, window, True)
        for name in args.skip_cell:
            shapes.unselect_cells(name)
        result = db.Region(shapes)
        if window is not None:
            result = result & window
        result.merge()
        return result

    changed = 0
    lines = []
    for number, datatype in layers:
        before = region(layouts[0], number, datatype)
        after = region(layouts[1], number, datatype)
        difference = before ^ after
        difference.merge()
        if difference.is_empty():
            lines.append(f"{number}/{datatype}: same")
            continue
        changed += 1
        area = difference.area() * dbu * dbu
        boxes = sorted(difference.each_merged(), key=lambda polygon: -polygon.area())
        lines.append(f"{number}/{datatype}: differs in {difference.count()} shapes, {area:.2f} um2, "
                     f"bounding box {difference.bbox().to_dtype(dbu)}")
        for polygon in boxes[:args.boxes]:
            lines.append(f"    {polygon.bbox().to_dtype(dbu)}")
        print(f"xor: layer {number}/{datatype} differs in {difference.count()} shapes", flush=True)

    with open(args.report, "w") as report:
        report.write(f"XOR of {args.after} against {args.before}, per layer and datatype, "
                     f"without the contents of {', '.join(args.skip_cell) or 'no cell'}"
                     + (f", within the window of {args.window}, {window.bbox().to_dtype(dbu)}" if window else "") + "\n")
        report.write(f"{changed} of {len(layers)} layers differ\n")
        report.write("\n".join(lines) + "\n")
    print(f"xor: {changed} of {len(layers)} layers differ, see {args.report}")


if __name__ == "__main__":
    main()
