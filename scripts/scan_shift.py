#!/usr/bin/env python3
"""Scan shift simulation of a routed partition"""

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
INSTANCE = re.compile(r"^\s*" + CELL_PREFIX + r"(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_drivers(path):
    """Map each net of a flat netlist to the cell and pin that drive it."""
    with open(path) as source:
        text = source.read()
    drivers = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = dict(PIN.findall(pins))
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pin, connections)
    return drivers


def trace_chain(drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain] and count flip-flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver after {flops} flip-flops")
        cell, name, pin, connections = drivers[net]
        if cell.startswith("sdf") and pin in ("Q", "Q_N"):
            flops += 1
            inversions += pin == "Q_N"
            net = connections.get("SCD", "")
        elif BUFFER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = connections.get("A", "")
        else:
            raise ValueError(f"chain {chain}: net {net} is driven by {cell} {name} after {flops} flip-flops")
        if flops > len(drivers):
            raise ValueError(f"chain {chain}: loops")
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()
    start = time.monotonic()

    # The simulator's command comes from the make include of the tools
    command = os.environ.get("SCAN_SHIFT_SIM", "")
    if not command:
        sys.exit("scan: SCAN_SHIFT_SIM is not set; run through make scan-part")
    for path in [args.netlist, os.path.join(KIT_MODELS, "primitives.v"),
                 os.path.join(KIT_MODELS, "sky130_fd_sc_hd.v")]:
        if not os.path.isfile(path):
            sys.exit(f"scan: {path} is missing")

    # Find the chains in the netlist
    drivers = read_drivers(args.netlist)
    print(f"scan: {len(drivers)} driven nets in {args.netlist}", flush=True)
    plusargs = []
    for chain in range(args.chains):
        try:
            flops, invert = trace_chain(drivers, chain)
        except ValueError as error:
            print(f"scan: {error}")
            print("SCAN FAIL")
            return 1
        print(f"scan: chain {chain} has {flops} flip-flops{', inverted' if invert else ''}", flush=True)
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={invert}"]

    # Write the file list: the kit's functional models, with a unit delay in each flip-flop and latch so that
    # the clock tree's buffers cannot race the data
    os.makedirs(args.work, exist_ok=True)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=#1\n")
        out.write(os.path.join(KIT_MODELS, "primitives.v") + "\n")
        out.write(os.path.join(KIT_MODELS, "sky130_fd_sc_hd.v") + "\n")
        out.write(os.path.abspath(args.netlist) + "\n")
        out.write(os.path.abspath("tb/scan/scan_shift_tb.sv") + "\n")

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
