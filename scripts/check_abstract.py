#!/usr/bin/env python3
"""Supply pins, blockages and pins of a level's LEF abstract"""

import argparse
import re
import sys


def read_macro(path):
    # Split the abstract into its pins and its blockage section
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_abstract: {path} holds no MACRO")
    body = macro.group(2)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    blockage = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    return macro.group(1), pins, blockage.group(1) if blockage else "", size


def def_ports(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    return set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M)) if section else set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF of the level, whose ports the abstract must carry")
    parser.add_argument("--layers", required=True, help="routing layers that the level uses, each to be blocked")
    parser.add_argument("--power", default="VPWR", help="power pin")
    parser.add_argument("--ground", default="VGND", help="ground pin")
    args = parser.parse_args()

    name, pins, blockage, size = read_macro(args.lef)
    print(f"check_abstract: {args.lef}, macro {name}, {len(pins)} pins", flush=True)
    faults = []

    # Supply pins with their use and metal
    for pin, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        if pin not in pins:
            faults.append(f"no pin {pin}")
            continue
        if not re.search(rf"^\s*USE {use}\s*;", pins[pin], re.M):
            faults.append(f"pin {pin} is not USE {use}")
        shapes = re.findall(r"^\s*RECT ", pins[pin], re.M)
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", pins[pin], re.M)))
        if not shapes:
            faults.append(f"pin {pin} has no shape")
        print(f"check_abstract: {pin} has {len(shapes)} shapes on {', '.join(layers) or 'no layer'}", flush=True)

    # Blockages on every routing layer of the level
    blocked = set(re.findall(r"^\s*LAYER\s+(\S+)", blockage, re.M))
    for layer in args.layers.split(","):
        if layer not in blocked:
            faults.append(f"no blockage on {layer}")
    print(f"check_abstract: blockages on {', '.join(sorted(blocked)) or 'no layer'}", flush=True)
    if not size:
        faults.append("no SIZE")

    # The same ports as the layout
    if args.def_file:
        ports = def_ports(args.def_file)
        missing = sorted(ports - set(pins))
        extra = sorted(set(pins) - ports)
        if missing:
            faults.append(f"{len(missing)} ports of the layout have no pin, such as {', '.join(missing[:3])}")
        if extra:
            faults.append(f"{len(extra)} pins are no port of the layout, such as {', '.join(extra[:3])}")

    # Count the antenna figures, which are reported but not judged here
    signal = [pin for pin in pins if pin not in (args.power, args.ground)]
    gate = sum(1 for pin in signal if "ANTENNAGATEAREA" in pins[pin])
    diffusion = sum(1 for pin in signal if "ANTENNADIFFAREA" in pins[pin])
    metal = sum(1 for pin in signal if "ANTENNAPARTIALMETALAREA" in pins[pin])
    print(f"check_abstract: of {len(signal)} signal pins, {gate} give a gate area, {diffusion} a diffusion area "
          f"and {metal} a metal area", flush=True)

    for fault in faults:
        print(f"check_abstract: {fault}", flush=True)
    if faults:
        sys.exit(f"check_abstract: {args.lef} fails, {len(faults)} faults")
    print(f"check_abstract: {args.lef} passes", flush=True)


if __name__ == "__main__":
    main()
