#!/usr/bin/env python3
"""Scan shift simulation of a netlist, through the partitions that it instantiates"""

import argparse
import os
import re
import subprocess
import sys
import time

KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufinv|inv|clkinv)_\d+$")
INVERTER = re.compile(r"^(bufinv|inv|clkinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
RANGE = re.compile(r"^(\\\S+|[\w$]+)\[(\d+):(\d+)\]$")


def read_netlist(path, blocks):
    """Map each net of a netlist to the cell and pin that drive it, and list its scan flip-flops and blocks."""
    with open(path) as source:
        text = source.read()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise ValueError(f"{path} has {len(modules)} modules, where a flat netlist has one")
    drivers = {target: ("assign", "assign", "", {"A": source}) for target, source in ASSIGN.findall(text)}
    flops = []
    instances = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = dict(PIN.findall(pins))
        if cell in blocks:
            instances[name] = (cell, connections)
            for bit, net in enumerate(bits(connections.get("scan_out", ""))):
                drivers[net] = (cell, name, f"scan_out[{bit}]", connections)
            continue
        if not cell.startswith(CELL_PREFIX):
            continue
        cell = cell[len(CELL_PREFIX):]
        if cell.startswith("sdf"):
            flops.append(name)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pin, connections)
    return modules[0], drivers, flops, instances


def bits(expression):
    """Split a connection into its nets, least significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        match = RANGE.match(part)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            nets += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            nets.append(part)
    return nets[::-1]


def trace_chain(drivers, chain, blocks):
    """Walk back from scan_out[chain] to scan_in[chain] through cells and blocks.

    Returns the flip-flop count, the parity of inversions, the scan flip-flops of this netlist and the chains of
    blocks that the chain passes through.
    """
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    order = []
    passed = []
    steps = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver after {flops} flip-flops")
        cell, name, pin, connections = drivers[net]
        if cell in blocks:
            inner = int(pin[len("scan_out["):-1])
            length, invert = blocks[cell][inner]
            flops += length
            inversions += invert
            passed.append(f"{name} chain {inner}")
            inputs = bits(connections.get("scan_in", ""))
            net = inputs[inner] if inner < len(inputs) else ""
        elif cell.startswith("sdf") and pin in ("Q", "Q_N"):
            flops += 1
            inversions += pin == "Q_N"
            order.append(name)
            net = connections.get("SCD", "")
        elif cell == "assign" or BUFFER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = connections.get("A", "")
        else:
            raise ValueError(f"chain {chain}: net {net} is driven by {cell} {name} after {flops} flip-flops")
        steps += 1
        if steps > len(drivers):
            raise ValueError(f"chain {chain}: loops")
    return flops, inversions % 2, order, passed


def trace_all(drivers, flops, chains, blocks, label):
    """Trace every chain of a netlist and check that each scan flip-flop stands on exactly one."""
    found = []
    seen = set()
    for chain in range(chains):
        length, invert, order, passed = trace_chain(drivers, chain, blocks)
        twice = seen.intersection(order)
        if twice:
            raise ValueError(f"chain {chain}: {len(twice)} flip-flops of {label} stand on another chain too")
        seen.update(order)
        through = f" ({len(order)} here, through {', '.join(passed)})" if passed else ""
        print(f"scan: {label} chain {chain} has {length} flip-flops{', inverted' if invert else ''}{through}",
              flush=True)
        found.append((length, invert))
    if len(seen) != len(flops):
        missing = sorted(set(flops) - seen)
        raise ValueError(f"{label}: {len(missing)} of {len(flops)} scan flip-flops are on no chain, "
                         f"such as {', '.join(missing[:4])}")
    print(f"scan: {label} has {len(flops)} scan flip-flops, every one on a chain", flush=True)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a block that the netlist instantiates, with 4 chains")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--sram-model", action="append", default=[], metavar="FILE")
    args = parser.parse_args()
    start = time.monotonic()

    # The simulator's command comes from the make include of the tools
    command = os.environ.get("SCAN_SHIFT_SIM", "")
    if not command:
        sys.exit("scan: SCAN_SHIFT_SIM is not set; run through make scan-part or make scan-top")
    models = [os.path.join(KIT_MODELS, "primitives.v"), os.path.join(KIT_MODELS, "sky130_fd_sc_hd.v")]
    for path in [args.netlist, args.bench, *args.partition, *args.sram_model, *models]:
        if not os.path.isfile(path):
            sys.exit(f"scan: {path} is missing")

    # Find the chains of each partition, then those of the netlist through them
    blocks = {}
    try:
        for path in args.partition:
            module, drivers, flops, _ = read_netlist(path, {})
            print(f"scan: {len(drivers)} driven nets in {module}, {path}", flush=True)
            blocks[module] = trace_all(drivers, flops, args.partition_chains, {}, module)
        module, drivers, flops, instances = read_netlist(args.netlist, blocks)
        print(f"scan: {len(drivers)} driven nets and {len(instances)} partitions in {module}, {args.netlist}",
              flush=True)
        chains = trace_all(drivers, flops, args.chains, blocks, module)
    except ValueError as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 1
    plusargs = []
    for chain, (length, invert) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

    # Write the file list: the kit's functional models, with a unit delay in each flip-flop and latch so that
    # the clock tree's buffers cannot race the data
    os.makedirs(args.work, exist_ok=True)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
        for path in [*models, *args.sram_model, *args.partition, args.netlist, args.bench]:
            out.write(os.path.abspath(path) + "\n")

    # Simulate, and judge by the exit and the testbench's last line
    log = os.path.join(args.work, "scan_shift.log")
    print(f"scan: simulating, log in {log}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(command.split() + ["-f", files] + plusargs, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as source:
        lines = [line.rstrip() for line in source if line.strip()]
    for line in lines:
        if line.startswith("scan:"):
            print(line)
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    passed = status == 0 and verdicts == ["SCAN PASS"]
    print(f"scan: simulator exit {status}, {time.monotonic() - start:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
