#!/usr/bin/env python3
"""Antenna figures of a partition's abstract"""

import argparse
import re
import sys

# Figures agree within the LEF's rounding
TOLERANCE = 1e-4


def read_cells(path):
    cells = {}
    text = open(path).read()
    for macro in re.finditer(r"(?ms)^MACRO (\S+)\s*$(.*?)^END \1\s*$", text):
        pins = {}
        for pin in re.finditer(r"(?ms)^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2)):
            gate = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))
            diff = re.search(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2))
            pins[pin.group(1)] = (float(gate.group(1)) if gate else 0.0, float(diff.group(1)) if diff else 0.0)
        cells[macro.group(1)] = pins
    return cells


def read_abstract(path):
    pins = {}
    text = open(path).read()
    for pin in re.finditer(r"(?ms)^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text):
        body = pin.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        gates = [float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", body)]
        diffs = [float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", body)]
        pins[pin.group(1)] = (direction, max(gates, default=0.0), max(diffs, default=0.0))
    return pins


def section(text, name):
    match = re.search(rf"(?ms)^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text)
    return match.group(1) if match else ""


def read_layout(path):
    text = open(path).read()
    masters = dict(re.findall(r"(?m)^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS")))
    behind = {}
    for entry in re.split(r"(?m)^\s*-\s+", section(text, "NETS"))[1:]:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        ports = [pin for owner, pin in connections if owner == "PIN"]
        cells = [(owner, pin) for owner, pin in connections if owner != "PIN"]
        for port in ports:
            behind[port] = cells
    return masters, behind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed partition")
    parser.add_argument("--cells", required=True, help="the cell LEF that the flow reads")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    abstract = read_abstract(args.lef)
    masters, behind = read_layout(args.layout)
    print(f"check_abstract: {len(abstract)} signal pins in {args.lef}", flush=True)

    # Add up the gate and diffusion areas on each pin's net inside the partition
    faults = []
    wrong = set()
    gated = diffused = empty = 0
    for name, (direction, gate, diff) in sorted(abstract.items()):
        unescaped = name.replace("\\", "")
        expected_gate = expected_diff = 0.0
        for instance, pin in behind.get(unescaped, behind.get(name, [])):
            master = masters.get(instance.replace("\\", ""), masters.get(instance))
            if master is None or master not in cells or pin not in cells[master]:
                faults.append(f"{name}: no cell view for {instance}/{pin}")
                wrong.add(name)
                continue
            pin_gate, pin_diff = cells[master][pin]
            expected_gate += pin_gate
            expected_diff += pin_diff
        if abs(gate - expected_gate) > TOLERANCE:
            faults.append(f"{name} ({direction.lower()}): gate area {gate:.4f} in the abstract, {expected_gate:.4f} inside")
            wrong.add(name)
        if abs(diff - expected_diff) > TOLERANCE:
            faults.append(f"{name} ({direction.lower()}): diffusion area {diff:.4f} in the abstract, {expected_diff:.4f} inside")
            wrong.add(name)
        gated += expected_gate > 0
        diffused += expected_diff > 0
        empty += expected_gate == 0 and expected_diff == 0

    print(f"check_abstract: {gated} pins with a gate area, {diffused} with a diffusion area, "
          f"{empty} with nothing behind them", flush=True)
    for fault in faults[:20]:
        print(f"check_abstract: FAIL: {fault}", flush=True)
    if len(faults) > 20:
        print(f"check_abstract: FAIL: {len(faults) - 20} more", flush=True)
    print(f"check_abstract: {'FAIL' if faults else 'PASS'}, {len(wrong)} pins disagree with the partition", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
