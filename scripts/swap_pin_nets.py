#!/usr/bin/env python3
"""Swap the nets on one pin of two instances of a netlist, to make a deliberately wrong netlist for a check"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, help="pin name, such as SCD")
    parser.add_argument("first", help="instance name as the netlist writes it, without the escape")
    parser.add_argument("second")
    args = parser.parse_args()

    text = open(args.netlist).read()
    spans = []
    for name in (args.first, args.second):
        header = re.search(rf"\n\s*\w+\s+\\?{re.escape(name)}\s+\(", text)
        if not header:
            sys.exit(f"swap: instance {name} not found in {args.netlist}")
        end = text.index(");", header.end())
        pin = re.compile(rf"\.{re.escape(args.pin)}\(([^)]*)\)").search(text, header.end(), end)
        if not pin:
            sys.exit(f"swap: {name} has no pin {args.pin}")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    if first_net.strip() == second_net.strip():
        sys.exit(f"swap: both pins are on {first_net.strip()}")
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"swap: {args.pin} of {args.first} and {args.second} swapped, nets {first_net.strip()} and {second_net.strip()}")


if __name__ == "__main__":
    main()
