#!/usr/bin/env python3
"""Window of an ECO: boxes around the routed wires of the nets that it touched"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--margin", type=float, default=20.0, help="um added on every side of each wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    if not wanted:
        sys.exit(f"window: no net in {args.nets}")
    text = open(args.def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"window: no NETS section in {args.def_file}")

    # Box of each wire segment, grown by the margin
    boxes = []
    found = set()
    for entry in nets.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1).replace("\\", "") not in wanted:
            continue
        found.add(name.group(1).replace("\\", ""))
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", entry)[1:]:
            points = []
            for x, y in POINT.findall(segment.split("+", 1)[0]):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if not points or None in points[0]:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append((min(xs) / scale - args.margin, min(ys) / scale - args.margin,
                          max(xs) / scale + args.margin, max(ys) / scale + args.margin))
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"window: {len(missing)} touched nets are not in {args.def_file}, such as {', '.join(missing[:3])}")
    if not boxes:
        sys.exit(f"window: the touched nets have no wires in {args.def_file}")

    with open(args.out, "w") as out:
        out.write(f"# Wires of the {len(found)} nets in {args.nets}, {args.margin:g} um around each, in um\n")
        for box in boxes:
            out.write(" ".join(f"{value:.3f}" for value in box) + "\n")
    area = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    print(f"window: {len(boxes)} boxes around {len(found)} nets, within ({area[0]:.1f}, {area[1]:.1f}) to "
          f"({area[2]:.1f}, {area[3]:.1f}) um, written to {args.out}")


if __name__ == "__main__":
    main()
