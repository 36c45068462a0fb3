#!/usr/bin/env python3
"""Move one pin of a DEF onto another net, to make a deliberately wrong layout for a check"""

import argparse
import re
import sys

CONNECTION = r"\(\s*{}\s+{}\s*\)"
NOT_FUNCTIONAL = re.compile(r"__(tap\w*|fill|decap|diode|conb|buf|bufbuf|bufinv|clkbuf|inv|clkinv\w*|dly\w*|clkdly\w*)_\d+$")
TEST_PINS = {"CLK", "CLK_N", "GATE", "SCD", "SCE"}


def name_of(entry):
    match = re.match(r"\s*-\s+(\S+)", entry)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", help="net to move the pin onto; by default the output of the nearest gate, if it feeds no "
                        "clock, scan or port pin")
    parser.add_argument("instance")
    parser.add_argument("pin")
    args = parser.parse_args()

    text = open(args.def_file).read()
    nets = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS\s*$", text, re.S | re.M)
    if not nets:
        sys.exit(f"move: no NETS section in {args.def_file}")
    entries = nets.group(1).split(";\n")

    # Net of the pin, found in the connections ahead of the first option of each entry
    pattern = re.compile(CONNECTION.format(re.escape(args.instance), re.escape(args.pin)))
    source = next((i for i, e in enumerate(entries) if pattern.search(e.split("+", 1)[0])), None)
    if source is None:
        sys.exit(f"move: {args.instance}/{args.pin} is on no net")
    source_net = name_of(entries[source])

    # Functional net of the gate nearest to the instance, unless a net is given
    target_net = args.net
    if target_net is None:
        places = {}
        for entry in re.search(r"^COMPONENTS \d+ ;\s*$(.*?)^END COMPONENTS", text, re.S | re.M).group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        if args.instance not in places:
            sys.exit(f"move: {args.instance} is not placed")
        _, x, y = places[args.instance]
        outputs = {}
        for entry in entries:
            if not name_of(entry):
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
            if any(owner == "PIN" or pin in TEST_PINS for owner, pin in pins):
                continue
            for owner, pin in pins:
                if pin in ("X", "Y") and owner in places and not owner.startswith("spare_") \
                        and not NOT_FUNCTIONAL.search(places[owner][0]):
                    outputs[owner] = name_of(entry)
        if not outputs:
            sys.exit("move: no logic cell drives a net")
        nearest = min(outputs, key=lambda n: abs(places[n][1] - x) + abs(places[n][2] - y))
        target_net = outputs[nearest]
    target = next((i for i, e in enumerate(entries) if name_of(e) == target_net), None)
    if target is None:
        sys.exit(f"move: no net {target_net}")
    if target == source:
        sys.exit(f"move: {args.instance}/{args.pin} is already on {target_net}")

    # Take the pin off its net and put it first on the other
    head, plus, tail = entries[source].partition("+")
    entries[source] = pattern.sub("", head, count=1) + plus + tail
    entries[target] = re.sub(r"^(\s*-\s+\S+)", lambda m: f"{m.group(1)} ( {args.instance} {args.pin} )", entries[target], count=1)
    text = text[:nets.start(1)] + ";\n".join(entries) + text[nets.end(1):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"move: {args.instance}/{args.pin} moved from {source_net} to {target_net}, written to {args.out}")


if __name__ == "__main__":
    main()
