#!/usr/bin/env python3
"""Layers of a GDS XOR report that a metal-only ECO may change"""

import argparse
import re
import sys

# sky130 GDS layers by layer and datatype
NAMES = {
    "64/20": "nwell", "64/16": "nwell pin", "64/5": "nwell label", "64/18": "dnwell", "64/59": "pwell label",
    "65/20": "diff", "65/44": "tap", "65/5": "diff label", "66/20": "poly", "66/44": "licon", "66/5": "poly label",
    "67/20": "li1", "67/16": "li1 pin", "67/5": "li1 label", "67/44": "mcon",
    "68/20": "met1", "68/16": "met1 pin", "68/5": "met1 label", "68/44": "via",
    "69/20": "met2", "69/16": "met2 pin", "69/5": "met2 label", "69/44": "via2",
    "70/20": "met3", "70/16": "met3 pin", "70/5": "met3 label", "70/44": "via3",
    "71/20": "met4", "71/16": "met4 pin", "71/5": "met4 label", "71/44": "via4",
    "72/20": "met5", "72/16": "met5 pin", "72/5": "met5 label",
    "78/44": "hvtp", "81/4": "standard cell area", "81/23": "diode area", "93/44": "nsdm", "94/20": "psdm",
    "95/20": "npc", "122/16": "pwell pin", "235/4": "cell boundary", "236/0": "cell boundary",
}

# Contact to metal, the metals and their vias, with their pin and label datatypes
METAL = ["67/44"] + [f"{layer}/{datatype}" for layer in (68, 69, 70, 71) for datatype in (20, 16, 5, 44)] + \
    ["72/20", "72/16", "72/5"]

LINE = re.compile(r"^(\d+/\d+): (same|differs\b.*)$")
COUNT = re.compile(r"^(\d+) of (\d+) layers differ$")


def name(layer):
    return f"{layer} {NAMES[layer]}" if layer in NAMES else layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of scripts/gds_xor.py")
    parser.add_argument("--allow", nargs="*", default=METAL, help="layers that may differ, as LAYER/DATATYPE")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        sys.exit(f"xor layers: FAIL, cannot read {args.report}: {error}")

    # Read the count and every layer line; box lines below a layer are indented
    layers = {}
    count = None
    for line in lines:
        if line.startswith(" "):
            continue
        match = COUNT.match(line)
        if match:
            count = (int(match.group(1)), int(match.group(2)))
            continue
        match = LINE.match(line)
        if match:
            layers[match.group(1)] = match.group(2) != "same"
    changed = sorted((layer for layer, differs in layers.items() if differs),
                     key=lambda layer: tuple(int(part) for part in layer.split("/")))
    if not layers or count is None:
        sys.exit(f"xor layers: FAIL, {args.report} holds no layer count or no layer lines")
    if count != (len(changed), len(layers)):
        sys.exit(f"xor layers: FAIL, {args.report} counts {count[0]} of {count[1]} layers, its lines "
                 f"{len(changed)} of {len(layers)}")

    print(f"xor layers: {len(changed)} of {len(layers)} layers differ in {args.report}")
    outside = [layer for layer in changed if layer not in args.allow]
    for layer in changed:
        if layer not in outside:
            print(f"metal: {name(layer)}")
    for layer in outside:
        print(f"outside: {name(layer)}")
    if outside:
        print(f"xor layers: FAIL, {len(outside)} layers outside the contact, metal and via layers differ")
        sys.exit(1)
    print("xor layers: PASS, only contact, metal and via layers differ")


if __name__ == "__main__":
    main()
