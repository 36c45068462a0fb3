#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that differs from the routed one

The patched netlist is cut at nets that match in both: register outputs, ports and macro outputs. The fan-in
cones of the new registers and of the changed points that eco/points.txt lists are copied as new cells. The
result is a Tcl file of data that the ECO stage reads into the routed database, or the same patch as JSON, which
scripts/spare_map.py maps onto spare cells for a metal-only ECO.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def top_module(text, name):
    match = re.search(rf"^module\s+{name}\s*\(", text, re.M)
    if not match:
        sys.exit(f"eco: no module {name}")
    start = match.start()
    end = text.find("endmodule", start)
    return text[start:end]


def module_directions(text):
    """Port directions of each module that the netlist defines."""
    directions = {}
    for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
        ports = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
            for port in names.split(","):
                ports[port.strip()] = kind
        directions[match.group(1)] = ports
    return directions


def read_netlist(path, top):
    text = open(path).read()
    body = top_module(text, top)
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        cells[name.strip().lstrip("\\")] = (master, pins)
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    return cells, ports, module_directions(text)


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def is_register(master):
    return re.match(r"sky130_fd_sc_hd__s?e?df\w*_\d+$", master) is not None


def scan_twin(master):
    match = re.match(r"sky130_fd_sc_hd__(e?df\w+)_(\d+)$", master)
    if not match:
        sys.exit(f"eco: {master} has no scan twin")
    return f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="final netlist of the routed design")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="list of the changed points, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="kasama_gmt")
    parser.add_argument("--tcl", help="patch data for the ECO stage")
    parser.add_argument("--json", help="the same data for the spare mapper, with the patched netlist's names")
    args = parser.parse_args()
    if not args.tcl and not args.json:
        sys.exit("eco: give --tcl, --json or both")

    routed, _, _ = read_netlist(args.routed, args.top)
    patched, ports, modules = read_netlist(args.patched, args.top)
    lef = read_lef_directions(args.lef)
    print(f"eco: {len(routed)} cells routed, {len(patched)} in the patched netlist")

    def direction(master, pin):
        if master in modules:
            return modules[master].get(pin, "input").upper()
        if pin in lef.get(master, {}):
            return lef[master][pin]
        return "OUTPUT" if pin in OUTPUT_PINS else "INPUT"

    # Drivers and loads of the patched netlist
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Changed points: registers by name, macro input pins as INSTANCE/PIN, and output ports
    # A port moves the routed cell that drives it, the output buffer, to the net that drives the port in the
    # patched netlist. Each root is the routed pin that moves and the patched net that it takes.
    routed_driver = {}
    for name, (master, pins) in routed.items():
        for pin, net in pins.items():
            if (lef.get(master, {}).get(pin) or ("OUTPUT" if pin in OUTPUT_PINS else "INPUT")) == "OUTPUT":
                routed_driver[net] = (name, pin)
    roots = []
    for line in open(args.points):
        line = line.split("#")[0].strip()
        if not line:
            continue
        point = line.split()[0]
        if "/" in point:
            instance, pin = point.rsplit("/", 1)
            if instance not in patched or instance not in routed:
                sys.exit(f"eco: {point} is not in both netlists")
            roots.append((instance, pin, patched[instance][1][pin]))
            continue
        if ports.get(point) == "output":
            if point not in routed_driver:
                sys.exit(f"eco: no cell drives the port {point} in the routed netlist")
            buffer, _ = routed_driver[point]
            inputs = [pin for pin in routed[buffer][1] if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                sys.exit(f"eco: {buffer}, which drives the port {point}, is not a buffer")
            roots.append((buffer, inputs[0], point))
            continue
        registers = [name for name in patched if name == point or re.match(re.escape(point) + r"(\[\d+\])?\$", name)]
        if not registers:
            sys.exit(f"eco: no register {point} in the patched netlist")
        for name in registers:
            if name in routed:
                roots.append((name, "D", patched[name][1]["D"]))

    new_registers = sorted(name for name, (master, _) in patched.items() if is_register(master) and name not in routed)
    print(f"eco: {len(new_registers)} new registers, {len(roots)} changed points")

    # A net matches if it leaves a register, a macro, a hierarchical block or a port
    def matched(net):
        if net in ports and ports[net] == "input":
            return ("port", net)
        if net not in driver:
            sys.exit(f"eco: net {net} has no driver")
        name, pin = driver[net]
        master = patched[name][0]
        if is_register(master) or master in modules or master.startswith("sky130_sram") or master == "iso_partition":
            if name in routed:
                return ("pin", name, pin)
            if name in new_registers:
                return ("new", net)
            sys.exit(f"eco: {name} is neither routed nor a new register")
        if master.startswith("sky130_fd_sc_hd__conb"):
            return None
        return None

    # Copy each cone back to matched nets
    # Each gate takes the unit of the first register or pin whose cone holds it, which decides its region
    cone = []
    unit_of = {}
    seen = set()
    leaves = {}

    def visit(net, unit):
        if net in seen:
            return
        seen.add(net)
        leaf = matched(net)
        if leaf is not None:
            leaves[net] = leaf
            return
        name, _ = driver[net]
        master, pins = patched[name]
        for pin, source in pins.items():
            if direction(master, pin) != "OUTPUT":
                visit(source, unit)
        cone.append(name)
        unit_of[name] = unit

    def unit(name, pin):
        if pin == "mu_valid":
            return "u_port_gate"
        return name.split(".")[0]

    for name in new_registers:
        visit(patched[name][1]["D"], unit(name, "D"))
    for name, pin, net in roots:
        visit(net, unit(name, pin))
    print(f"eco: {len(cone)} gates in the cones, {len(leaves)} matched nets at their inputs")

    # Names of the new cells and nets; registers keep their own, gates and their nets get a prefix
    # The database keeps brackets that are not a bus index escaped, as it does for the names that it reads.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def cell_name(name):
        return escaped(name) if name in new_registers else "eco_" + name.strip("_")

    def net_name(net):
        leaf = leaves.get(net)
        if leaf and leaf[0] == "new":
            return escaped(net)
        return "eco_" + net.strip("_")

    def reference(net):
        leaf = leaves.get(net)
        if leaf is None or leaf[0] == "new":
            return f"new {tcl_word(net_name(net))}"
        if leaf[0] == "port":
            return f"port {tcl_word(leaf[1])}"
        return f"pin {tcl_word(leaf[1])} {leaf[2]}"

    # Reset and clock pins of the new registers join the nets of routed registers that share them
    siblings_by_net = defaultdict(set)
    for name, (master, pins) in patched.items():
        if is_register(master) and name in routed:
            for pin in ("RESET_B", "SET_B", "CLK"):
                if pin in pins:
                    siblings_by_net[(pin == "CLK", pins[pin])].add(name)

    # Patch for the spare mapper: cells with their own masters, no scan twins, and every reference by its raw name
    if args.json:
        def raw_reference(net):
            leaf = leaves.get(net)
            if leaf is None or leaf[0] == "new":
                return ["new", net]
            return list(leaf)

        patch = {"cells": [], "connections": [], "moves": [], "registers": []}
        for name in cone + new_registers:
            master, pins = patched[name]
            patch["cells"].append({"name": name, "master": master, "register": name in new_registers,
                                   "unit": unit_of[name] if name in unit_of else unit(name, "D")})
            for pin, net in sorted(pins.items()):
                if name in new_registers and pin in ("CLK", "RESET_B", "SET_B"):
                    continue
                output = direction(master, pin) == "OUTPUT"
                patch["connections"].append({"cell": name, "pin": pin, "output": output,
                                             "reference": ["new", net] if output else raw_reference(net)})
        for name, pin, net in roots:
            patch["moves"].append({"instance": name, "pin": pin, "reference": raw_reference(net)})
        for name in new_registers:
            master, pins = patched[name]
            reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
            patch["registers"].append({
                "cell": name, "clock": pins["CLK"], "reset_pin": reset_pin,
                "reset": pins.get(reset_pin) if reset_pin else None,
                "clock_siblings": sorted(siblings_by_net[(True, pins["CLK"])]),
                "reset_siblings": sorted(siblings_by_net[(False, pins[reset_pin])]) if reset_pin else []})
        with open(args.json, "w") as stream:
            json.dump(patch, stream, indent=1)
        print(f"eco: wrote {args.json}")
    if not args.tcl:
        return

    out = open(args.tcl, "w")
    out.write("# ECO patch data, written by scripts/eco_netlist.py from the patched netlist; do not edit\n\n")
    out.write(f"# {len(cone)} gates and {len(new_registers)} registers of the patched netlist\n")
    out.write("set eco_cells {\n")
    for name in cone:
        out.write(f"    {{{tcl_word(cell_name(name))} {patched[name][0]} {unit_of[name]}}}\n")
    for name in new_registers:
        out.write(f"    {{{tcl_word(cell_name(name))} {scan_twin(patched[name][0])} {unit(name, 'D')}}}\n")
    out.write("}\n\n")

    # Pin connections of the new cells, each to a new net or a net of the routed design
    out.write("set eco_connections {\n")
    for name in cone + new_registers:
        master, pins = patched[name]
        for pin, net in sorted(pins.items()):
            if name in new_registers and pin in ("CLK", "RESET_B", "SET_B"):
                continue
            if direction(master, pin) == "OUTPUT":
                out.write(f"    {{{tcl_word(cell_name(name))} {pin} new {tcl_word(net_name(net))}}}\n")
            else:
                out.write(f"    {{{tcl_word(cell_name(name))} {pin} {reference(net)}}}\n")
    out.write("}\n\n")

    # Changed points, moved from their old nets to the new cones
    out.write("set eco_moves {\n")
    for name, pin, net in roots:
        out.write(f"    {{{tcl_word(name)} {pin} {reference(net)}}}\n")
    out.write("}\n\n")

    # New registers: the routed registers whose reset and clock nets they share in the patched netlist
    groups = {}
    out.write("set eco_registers {\n")
    for name in new_registers:
        master, pins = patched[name]
        reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else "-"
        keys = [(True, pins["CLK"])] + ([(False, pins[reset_pin])] if reset_pin != "-" else [])
        for key in keys:
            if not siblings_by_net[key]:
                sys.exit(f"eco: no routed register shares the clock or reset of {name}")
            groups.setdefault(key, len(groups))
        reset_group = groups[keys[1]] if reset_pin != "-" else "-"
        out.write(f"    {{{tcl_word(cell_name(name))} {reset_pin} {reset_group} {groups[keys[0]]}}}\n")
    out.write("}\n\n")
    out.write("# Routed registers on each clock or reset net of the patched netlist\n")
    out.write("set eco_groups {\n")
    for key, number in sorted(groups.items(), key=lambda item: item[1]):
        names = " ".join(tcl_word(sibling) for sibling in sorted(siblings_by_net[key]))
        out.write(f"    {number} {{{names}}}\n")
    out.write("}\n")
    out.close()
    print(f"eco: wrote {args.tcl}")


if __name__ == "__main__":
    main()
