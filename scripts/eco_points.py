#!/usr/bin/env python3
"""Point list of a metal-only ECO against its base: the changed points and the spare flip-flops that it uses"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(spare_\S+)\s+(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+$")
SPARE_FLOP = re.compile(r"^spare_([a-z]+)_(\d+)_ff_\d+$")


def read_mapping(path):
    """Patch cell and function of each spare in the mapping report's table."""
    rows = {}
    with open(path) as report:
        lines = report.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:2] == ["cell", "spare"]) + 1
    except StopIteration:
        sys.exit(f"eco points: no table of spares in {path}")
    for line in lines[start:]:
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"eco points: {path}: cannot read '{line.strip()}'")
        cell, spare, function = match.groups()
        rows[spare] = (cell, function)
    return rows


def read_data_nets(path):
    """Net on the D pin of every spare flip-flop of a DEF."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"eco points: no NETS section in {path}")
    found = {}
    for entry in nets.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]):
            if pin == "D" and SPARE_FLOP.match(owner):
                found[owner] = name.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="changed points with their reasons")
    parser.add_argument("--mapping", required=True, help="report of scripts/spare_map.py")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the changed points, each with its reason
    changes = []
    for number, line in enumerate(open(args.changes), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            sys.exit(f"eco points: {args.changes}:{number}: {fields[0]} has no reason")
        changes.append(fields)
    print(f"eco points: {len(changes)} changed points in {args.changes}")

    # Take the spare flip-flops of the mapping
    mapping = read_mapping(args.mapping)
    flops = sorted(spare for spare, (cell, function) in mapping.items() if function == "flop")
    print(f"eco points: {len(mapping)} spares in {args.mapping}, {len(flops)} of them flip-flops")

    # Hold them to the final layout: each mapped flip-flop off its tie net, and every other one on it
    data = read_data_nets(args.def_file)
    faults = []
    for spare in flops:
        region, group = SPARE_FLOP.match(spare).groups()
        if spare not in data:
            faults.append(f"{spare} has no data net in {args.def_file}")
        elif data[spare] == f"spare_{region}_{group}_lo":
            faults.append(f"{spare} is mapped, but its data input is still on its tie net")
    for spare, net in sorted(data.items()):
        region, group = SPARE_FLOP.match(spare).groups()
        if spare not in flops and net != f"spare_{region}_{group}_lo":
            faults.append(f"{spare} is not mapped, but its data input is on {net}")
    for fault in faults:
        print(f"eco points: {fault}")
    if faults:
        sys.exit(f"eco points: FAIL, the mapping and {args.def_file} disagree")

    # Write the list
    width = max(len(name) for name in [point for point, _ in changes] + flops) + 4
    with open(args.out, "w") as out:
        out.write("# Points where release 1.3 differs from 1.2\n")
        out.write(f"# Written by scripts/eco_points.py from {args.changes} and the spare mapping of the final layout; "
                  "make eco-points writes it again.\n\n")
        out.write("# Changed points\n")
        for point, reason in changes:
            out.write(f"{point:{width}}{reason}\n")
        out.write("\n# Spare flip-flops that the ECO uses, whose next state is now the new register's\n")
        for spare in flops:
            out.write(f"{spare:{width}}new register {mapping[spare][0]}\n")
    print(f"eco points: {len(changes) + len(flops)} points written to {args.out}")


if __name__ == "__main__":
    main()
