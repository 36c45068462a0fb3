#!/usr/bin/env python3
"""Spare cell mapping of an ECO patch, for a metal-only change of the routed top"""

import argparse
import fnmatch
import heapq
import json
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+(?:_\d+)?)$")
CELL = re.compile(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$")

# Functions of the spare kinds, by the kit's cell name without its drive strength
# A plain or resettable flip-flop of the patch takes a spare scan flip-flop, whose scan pins stay on the chain.
FUNCTIONS = {
    "nand2": "nand2", "nor2": "nor2", "inv": "inv", "clkinv": "inv", "mux2": "mux2", "xor2": "xor2",
    "a21o": "a21o", "o21a": "o21a", "buf": "buffer", "clkbuf": "buffer",
    "dlygate4sd1": "delay", "dlygate4sd2": "delay", "dlygate4sd3": "delay",
    "diode": "diode", "dfrtp": "flop", "dfxtp": "flop", "sdfrtp": "flop", "conb": "tie",
}
GATE_OUTPUTS = ("X", "Y")
TREE_CELLS = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")


def function_of(master):
    match = CELL.match(master)
    return FUNCTIONS.get(match.group(1)) if match else None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_lefs(paths):
    """Size, class and pin directions of each macro, and the first shape of each pin of a block."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "block": False, "pins": {}, "shapes": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "RECT" and in_port and pin and pin not in macro["shapes"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["shapes"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END":
                if in_port:
                    in_port = False
                elif pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """Placed cells, ports and the pins of each net; names lose their escapes."""
    units = 1000.0
    components = {}
    ports = {}
    nets = {}
    section = None
    tokens = []
    wiring = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                tokens = []
                wiring = False
            if section == "NETS" and words[0] in ("+", "NEW"):
                wiring = True
            if not wiring:
                tokens.extend(words)
            if words[-1] != ";":
                continue
            wiring = False
            name = tokens[1].replace("\\", "")
            if section == "COMPONENTS":
                for index, word in enumerate(tokens):
                    if word in ("PLACED", "FIXED"):
                        x, y = float(tokens[index + 2]) / units, float(tokens[index + 3]) / units
                        components[name] = (tokens[2], x, y, tokens[index + 5])
                        break
            elif section == "PINS":
                port = {"net": None, "direction": "INPUT", "place": None}
                for index, word in enumerate(tokens):
                    if word == "NET":
                        port["net"] = tokens[index + 1].replace("\\", "")
                    elif word == "DIRECTION":
                        port["direction"] = tokens[index + 1]
                    elif word in ("PLACED", "FIXED"):
                        port["place"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
                ports[name] = port
            else:
                pins = []
                index = 2
                while index + 3 < len(tokens) and tokens[index] == "(":
                    pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                    index += 4
                nets[name] = pins
            tokens = []
    return components, ports, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lefs(lef_paths)
        self.components, self.ports, self.nets = read_def(def_path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
        print(f"spare_map: {len(self.components)} cells, {len(self.nets)} nets in the routed DEF", flush=True)

    def master(self, inst):
        return self.components[inst][0]

    def place(self, inst, pin=None):
        """Centre of a cell, or the first shape of a block's pin."""
        if inst == "PIN":
            return self.ports[pin]["place"]
        master, x, y, orient = self.components[inst]
        width, height = self.macros[master]["size"]
        shape = self.macros[master]["shapes"].get(pin) if self.macros[master]["block"] and pin else None
        if shape is None:
            return (x + width / 2, y + height / 2)
        px, py = shape
        px = width - px if orient in ("S", "FN") else px
        py = height - py if orient in ("S", "FS") else py
        return (x + px, y + py)

    def blocks(self):
        """Outlines of the hardened blocks and macros, which the signal layers below the top one cannot cross."""
        if not hasattr(self, "_blocks"):
            self._blocks = []
            for master, x, y, orient in self.components.values():
                if self.macros.get(master, {}).get("block"):
                    width, height = self.macros[master]["size"]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self._blocks.append((x, y, x + width, y + height))
        return self._blocks

    def over_blocks(self, a, b):
        """Length of the shorter of the two L-shaped paths from a to b that runs over blocks."""
        def run(start, corner, end):
            total = 0.0
            for (x1, y1), (x2, y2) in ((start, corner), (corner, end)):
                for left, bottom, right, top in self.blocks():
                    if y1 == y2 and bottom < y1 < top:
                        total += max(0.0, min(max(x1, x2), right) - max(min(x1, x2), left))
                    elif x1 == x2 and left < x1 < right:
                        total += max(0.0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
            return total
        return min(run(a, (b[0], a[1]), b), run(a, (a[0], b[1]), b))

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports[pin]["direction"] == "INPUT" else "INPUT"
        return self.macros[self.master(inst)]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_port(self, net):
        """The clock port that reaches a net through buffers and inverters alone, or None behind a gate."""
        for _ in range(60):
            source = self.driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            if not TREE_CELLS.match(self.master(inst)):
                return None
            net = self.net_of.get((inst, "A"))
            if net is None:
                return None
        return None


def expand_holds(patch):
    """Build every other hold multiplexer of the patch from an a21o and an o21a.

    A group has one mux2 and two flip-flops, so half the registers with an enable take the pair of gates that every
    group also has: (S | A0) & (A1 | !S) is the multiplexer, with one inverter for each select net.
    """
    cells = {cell["name"]: cell for cell in patch["cells"]}
    pins = defaultdict(dict)
    for connection in patch["connections"]:
        pins[connection["cell"]][connection["pin"]] = connection
    holds = []
    for name, cell in cells.items():
        if not cell["master"].startswith("sky130_fd_sc_hd__mux2_"):
            continue
        output = tuple(pins[name]["X"]["reference"])
        for flop, flop_pins in pins.items():
            if cells[flop]["register"] and tuple(flop_pins.get("D", {}).get("reference", ())) == output:
                looped = [pin for pin in ("A0", "A1") if pins[name][pin]["reference"] == ["new", flop_pins["Q"]["reference"][1]]]
                if looped:
                    holds.append((cell["unit"], flop, name, looped[0]))
    expanded = 0
    inverted = {}
    patch.setdefault("holds", {})
    for index, (_, flop, name, looped) in enumerate(sorted(holds)):
        if index % 2 == 0:
            continue
        patch["holds"][f"{name}_either"] = flop
        select = tuple(pins[name]["S"]["reference"])
        if select not in inverted:
            inverter = f"{name}_select_inverter"
            inverted[select] = f"{name}_select_n"
            patch["cells"].append({"name": inverter, "master": "sky130_fd_sc_hd__inv_2", "register": False,
                                   "unit": cells[name]["unit"]})
            patch["connections"].append({"cell": inverter, "pin": "A", "output": False, "reference": list(select)})
            patch["connections"].append({"cell": inverter, "pin": "Y", "output": True,
                                         "reference": ["new", inverted[select]]})
        either = f"{name}_either"
        patch["cells"].append({"name": either, "master": "sky130_fd_sc_hd__a21o_1", "register": False,
                               "unit": cells[name]["unit"]})
        # The o21a takes the flip-flop's own output, so that it alone stands in the loop: with the loop on A1 the
        # select is inverted, since (!S | A1) & (A0 | S) is the same multiplexer
        a0, a1, x = (pins[name][pin]["reference"] for pin in ("A0", "A1", "X"))
        kept, loaded, gate, other = (a0, a1, list(select), ["new", inverted[select]])
        if looped == "A1":
            kept, loaded, gate, other = (a1, a0, ["new", inverted[select]], list(select))
        patch["connections"] = [connection for connection in patch["connections"] if connection["cell"] != name]
        patch["connections"] += [
            {"cell": either, "pin": "A1", "output": False, "reference": loaded},
            {"cell": either, "pin": "A2", "output": False, "reference": loaded},
            {"cell": either, "pin": "B1", "output": False, "reference": other},
            {"cell": either, "pin": "X", "output": True, "reference": ["new", f"{name}_either"]},
            {"cell": name, "pin": "A1", "output": False, "reference": gate},
            {"cell": name, "pin": "A2", "output": False, "reference": kept},
            {"cell": name, "pin": "B1", "output": False, "reference": ["new", f"{name}_either"]},
            {"cell": name, "pin": "X", "output": True, "reference": x}]
        cells[name]["master"] = "sky130_fd_sc_hd__o21a_1"
        expanded += 1
    print(f"spare_map: {expanded} of {len(holds)} hold multiplexers built from an a21o and an o21a", flush=True)


def merge_inverters(patch):
    """Fold an inverter into the nand2 or nor2 that feeds it, or two inverters into the gate that they feed.

    A group has one each of nand2, nor2 and inv but also an a21o and an o21a, which with one input on the group's tie
    net are an AND and an OR: inv(nand2(a, b)) and nor2(inv a, inv b) are a21o(a, b, 0), and inv(nor2(a, b)) and
    nand2(inv a, inv b) are o21a(a, b, 1). Only nets with a single load are folded.
    """
    cells = {cell["name"]: cell for cell in patch["cells"]}
    pins = defaultdict(dict)
    loads = defaultdict(list)
    for connection in patch["connections"]:
        pins[connection["cell"]][connection["pin"]] = connection
        if not connection["output"]:
            loads[tuple(connection["reference"])].append((connection["cell"], connection["pin"]))
    driver = {tuple(c["reference"]): c["cell"] for c in patch["connections"] if c["output"]}

    def kind(name):
        return cells[name]["master"].split("__")[1].rsplit("_", 1)[0] if name in cells else None

    tie = {"lo": ["new", "spare_map_tie_lo"], "hi": ["new", "spare_map_tie_hi"]}
    folded = set()
    changes = []
    for name in sorted(cells):
        if name in folded or kind(name) not in ("nand2", "nor2"):
            continue
        a, b = (tuple(pins[name][pin]["reference"]) for pin in ("A", "B"))
        output = tuple(pins[name]["Y"]["reference"])
        inverters = [driver.get(net) for net in (a, b)]
        if (len(loads[output]) == 1 and kind(loads[output][0][0]) == "inv" and loads[output][0][0] not in folded):
            inverter = loads[output][0][0]
            changes.append((name, [inverter], a, b, tuple(pins[inverter]["Y"]["reference"]),
                            "a21o" if kind(name) == "nand2" else "o21a"))
            folded.update((name, inverter))
        elif all(inverter and kind(inverter) == "inv" and inverter not in folded and len(loads[net]) == 1
                 for inverter, net in zip(inverters, (a, b))) and inverters[0] != inverters[1]:
            sources = [tuple(pins[inverter]["A"]["reference"]) for inverter in inverters]
            changes.append((name, inverters, sources[0], sources[1], output,
                            "o21a" if kind(name) == "nand2" else "a21o"))
            folded.update([name] + inverters)
    gone = set()
    for name, inverters, a, b, output, function in changes:
        gone.update(inverters)
        cells[name]["master"] = f"sky130_fd_sc_hd__{function}_1"
        third = ("B1", tie["lo"] if function == "a21o" else tie["hi"])
        patch["connections"] = [c for c in patch["connections"] if c["cell"] not in [name] + inverters]
        patch["connections"] += [
            {"cell": name, "pin": "A1", "output": False, "reference": list(a)},
            {"cell": name, "pin": "A2", "output": False, "reference": list(b)},
            {"cell": name, "pin": third[0], "output": False, "reference": third[1]},
            {"cell": name, "pin": "X", "output": True, "reference": list(output)}]
    if changes:
        patch["cells"] = [cell for cell in patch["cells"] if cell["name"] not in gone]
        patch["cells"].append({"name": "spare_map_tie", "master": "sky130_fd_sc_hd__conb_1", "register": False,
                               "unit": "-"})
        patch["connections"] += [
            {"cell": "spare_map_tie", "pin": "LO", "output": True, "reference": tie["lo"]},
            {"cell": "spare_map_tie", "pin": "HI", "output": True, "reference": tie["hi"]}]
    print(f"spare_map: {len(changes)} gates with {len(gone)} inverters folded into an a21o or o21a", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch of scripts/eco_netlist.py, as JSON")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spare cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-wire", type=float, default=600.0,
                        help="longest wire in um from a driver to a load before a spare buffer repeats it")
    parser.add_argument("--gate-wire", type=float, default=150.0,
                        help="the same for a driver that is no buffer, a gate or a register of the spares' small sizes")
    parser.add_argument("--over-block", type=float, default=100.0,
                        help="longest run in um over a block between a repeater and its driver")
    parser.add_argument("--repeater-cost", type=float, default=150.0,
                        help="wire in um that one more repeater is worth in the search for a chain of them")
    parser.add_argument("--point-reach", type=float, default=700.0,
                        help="farthest a flip-flop that drives a changed point directly may stand from it, in um")
    parser.add_argument("--hold-reach", type=float, default=300.0,
                        help="farthest the gate that holds a flip-flop's value may stand from it, in um")
    parser.add_argument("--region", action="append", default=[], metavar="UNIT=REGION[,REGION]",
                        help="the spare regions whose flip-flops the new registers of a unit take")
    parser.add_argument("--data-pull", type=float, default=0.05,
                        help="weight of a net into a new register's data input against the cone's other nets")
    parser.add_argument("--place", action="append", default=[], metavar="CELLS=GROUPS",
                        help="the spare groups (patterns, such as south_1[0-4]) whose flip-flops the new registers "
                             "whose names match CELLS take; the first rule that matches a register counts")
    parser.add_argument("--pin-wire", type=float, default=300.0,
                        help="the same for a routed cell, whose own sizes drive a longer wire than the spares' gates")
    parser.add_argument("--crossing-first", action="store_true",
                        help="give the long nets into new registers their repeaters before all but the small gates' "
                             "long nets")
    parser.add_argument("--reset-loads", type=int, default=2,
                        help="new flip-flops that one net of the routed reset tree may take")
    parser.add_argument("--reset-reach", type=float, default=60.0,
                        help="how much further in um than the nearest one a new flip-flop's reset net may stand")
    parser.add_argument("--tcl", required=True, help="patch data for the metal-only ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Wire that each spare kind drives before a buffer takes its net: about what its largest load at the slow corner
    # (0.05 pF for the nor2 and xor2, 0.09 for the nand2, 0.1 for the others, 0.2 for the inverter) allows at some
    # 0.2 fF a um with a few pins, and less for the flip-flop, whose output also drives the next scan input
    wire_limits = {"nor2": args.gate_wire, "xor2": args.gate_wire, "nand2": 250.0, "a21o": 300.0, "o21a": 300.0,
                   "mux2": 300.0, "flop": 200.0, "inv": 500.0}
    places = []
    for rule in args.place:
        pattern, _, groups = rule.partition("=")
        places.append((pattern, groups.split(",")))
    regions = {}
    for rule in args.region:
        unit, _, names = rule.partition("=")
        regions[unit] = set(names.split(","))
    patch = json.load(open(args.patch))
    layout = Layout(args.def_file, args.lef)
    merge_inverters(patch)
    expand_holds(patch)

    # Spares, and those whose pins still stand as the insertion left them
    spares = {}
    for name, (master, _, _, _) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        function = function_of(master)
        region, group = match.group(1), match.group(2)
        low = f"spare_{region}_{group}_lo"
        if function == "flop":
            free = layout.net_of.get((name, "D")) == low
        elif function == "diode":
            free = (name, "DIODE") not in layout.net_of
        elif function == "tie":
            free = False
        else:
            free = not any((name, pin) in layout.net_of for pin in GATE_OUTPUTS)
        spares[name] = {"function": function, "master": master, "free": free, "place": layout.place(name),
                        "group": (region, group),
                        "clock": layout.clock_port(layout.net_of.get((name, "CLK"))) if function == "flop" else None}
    if not spares:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")
    counts = defaultdict(lambda: [0, 0])
    for spare in spares.values():
        counts[spare["function"]][0] += 1
        counts[spare["function"]][1] += spare["free"]
    print("spare_map: spares free of all: " + ", ".join(f"{function} {free}/{total}"
                                                       for function, (total, free) in sorted(counts.items())))

    # Functions of the patch; a cell that no spare offers stops the mapping
    cells = {cell["name"]: cell for cell in patch["cells"]}
    missing = []
    for cell in cells.values():
        cell["function"] = function_of(cell["master"])
        if cell["function"] is None or cell["function"] not in counts and cell["function"] != "tie":
            missing.append(f"{cell['name']} ({cell['master']})")
    if missing:
        sys.exit("spare_map: no spare offers the function of " + ", ".join(missing))
    needed = defaultdict(int)
    for cell in cells.values():
        if cell["function"] != "tie":
            needed[cell["function"]] += 1
    short = [f"{function}: {count} needed, {counts[function][1]} free" for function, count in needed.items()
             if count > counts[function][1]]
    if short:
        sys.exit("spare_map: too few free spares, " + "; ".join(short))
    print(f"spare_map: {sum(needed.values())} cells to map: " +
          ", ".join(f"{function} {count}" for function, count in sorted(needed.items())))

    # Nets after the patch, keyed by their source: a new net, a routed pin or a port
    # Tie cells of the patch are not mapped; their loads take the tie net of their own spare's group.
    ties = {}
    for connection in patch["connections"]:
        if cells[connection["cell"]]["function"] == "tie" and connection["output"]:
            ties[connection["reference"][1]] = "lo" if connection["pin"] == "LO" else "hi"
    driver = {}
    loads = defaultdict(list)
    for connection in patch["connections"]:
        cell, pin, reference = connection["cell"], connection["pin"], tuple(connection["reference"])
        if cells[cell]["function"] == "tie":
            continue
        if connection["output"]:
            driver[reference] = ("cell", cell, pin)
        elif reference[0] == "new" and reference[1] in ties:
            loads[("tie", ties[reference[1]])].append(("cell", cell, pin))
        else:
            loads[reference].append(("cell", cell, pin))
    for move in patch["moves"]:
        instance = move["instance"]
        if instance not in layout.components:
            sys.exit(f"spare_map: the changed point {instance} is not in the routed DEF")
        loads[tuple(move["reference"])].append(("fixed", instance, move["pin"]))
    for key in loads:
        if key[0] == "new" and key not in driver:
            sys.exit(f"spare_map: net {key[1]} of the patch has no driver")
        if key[0] == "pin" and key[1] not in layout.components:
            sys.exit(f"spare_map: {key[1]} is not in the routed DEF")

    # Flip-flops: the patch's clock must be a port that reaches the spare through buffers alone
    registers = {register["cell"]: register for register in patch["registers"]}
    for name, register in registers.items():
        if register["reset_pin"] == "SET_B":
            sys.exit(f"spare_map: {name} has an asynchronous set, which no spare flip-flop offers")
        if register["clock"] not in layout.ports:
            sys.exit(f"spare_map: {name} is clocked by {register['clock']}, not by a clock port that a spare reaches")

    assigned = {}

    def term_place(term):
        kind = term[0]
        if kind == "cell":
            return spares[assigned[term[1]]]["place"] if term[1] in assigned else wanted.get(term[1])
        if kind == "fixed":
            return layout.place(term[1], term[2])
        if kind == "pin":
            return layout.place(term[1], term[2])
        if kind == "port":
            return layout.ports[term[1]]["place"]
        return None

    def source_term(key):
        return driver.get(key) or (key if key[0] in ("pin", "port") else None)

    # Neighbours of each patch cell: the other ends of its nets, each weighted by the square of the gate levels of
    # the longest path through its net, so that the long wires fall on the paths with the fewest gates
    neighbours = defaultdict(list)

    def levels():
        inputs = defaultdict(list)
        output = {}
        for key, terms in loads.items():
            for term in terms:
                if term[0] == "cell":
                    inputs[term[1]].append(key)
        for key, source in driver.items():
            output[source[1]] = key
        arrive = {}
        depart = {}

        def arrival(key):
            if key not in arrive:
                arrive[key] = 0
                source = driver.get(key)
                if source and cells[source[1]]["function"] != "flop":
                    arrive[key] = 1 + max([arrival(other) for other in inputs[source[1]]] or [0])
            return arrive[key]

        def departure(key):
            if key not in depart:
                depart[key] = 0
                for term in loads.get(key, []):
                    if term[0] == "cell" and cells[term[1]]["function"] != "flop" and term[1] in output:
                        depart[key] = max(depart[key], 1 + departure(output[term[1]]))
            return depart[key]

        return {key: (arrival(key) + departure(key) + 1) ** 2 for key in loads}

    # A net into a new register's data input is where a cone may run far: the register stands where its unit keeps
    # its state, and the cone's gates stay beside the signals that they read
    def find_neighbours():
        neighbours.clear()
        weight = levels()
        for key, terms in loads.items():
            if any(term[0] == "cell" and term[2] == "D" and cells[term[1]]["function"] == "flop" for term in terms):
                weight[key] *= args.data_pull
            ends = list(terms) + ([source_term(key)] if source_term(key) else [])
            for term in ends:
                if term[0] != "cell":
                    continue
                neighbours[term[1]].extend((other, weight[key]) for other in ends if other != term)

    find_neighbours()
    for key, term in driver.items():
        if key not in loads:
            print(f"spare_map: net {key[1]} of the patch has no load", flush=True)

    # Wanted places: the weighted mean of the neighbours, a few rounds, since patch cells pull on each other
    wanted = {}

    def find_wanted():
        for _ in range(40):
            for name in order:
                points = []
                for term, weight in neighbours[name]:
                    point = wanted.get(term[1]) if term[0] == "cell" else term_place(term)
                    if point is not None:
                        points.append((point, weight))
                if points:
                    total = sum(weight for _, weight in points)
                    wanted[name] = (sum(p[0] * weight for p, weight in points) / total,
                                    sum(p[1] * weight for p, weight in points) / total)

    # A flip-flop that drives a changed point itself, such as an output port's buffer, stands beside it, so that
    # the point keeps the timing of the register that drove it before
    point_of = {}
    for key, terms in loads.items():
        source = driver.get(key)
        if source and cells[source[1]]["function"] == "flop":
            for term in terms:
                if term[0] == "fixed":
                    point_of[source[1]] = layout.place(term[1], term[2])

    # A gate that feeds a flip-flop its own output back, the hold of a register with an enable, stands beside it, so
    # that the loop does not run across the die
    hold_of = {}
    for key, terms in loads.items():
        source = driver.get(key)
        if not source or cells[source[1]]["function"] != "flop":
            continue
        for term in terms:
            if term[0] != "cell" or cells[term[1]]["function"] == "flop":
                continue
            output = next((out for out, other in driver.items() if other[1] == term[1]), None)
            if output and ("cell", source[1], "D") in loads.get(output, []):
                hold_of[term[1]] = source[1]

    # An inverter may take a group's xor2 too, with its second input on the group's tie high net, since every group
    # has one inverter and one xor2
    def takes(function, spare_function):
        return spare_function == function or (function == "inv" and spare_function == "xor2")

    def candidates(name):
        cell = cells[name]
        result = [spare for spare, data in spares.items() if takes(cell["function"], data["function"]) and data["free"]
                  and spare not in assigned.values()]
        if cell["function"] == "flop":
            result = [spare for spare in result if spares[spare]["clock"] == registers[name]["clock"]]
            if cell["unit"] in regions:
                result = [spare for spare in result if spares[spare]["group"][0] in regions[cell["unit"]]]
            rule = next((groups for cells_pattern, groups in places if fnmatch.fnmatchcase(name, cells_pattern)), None)
            if rule is not None:
                result = [spare for spare in result
                          if any(fnmatch.fnmatchcase("_".join(spares[spare]["group"]), group) for group in rule)]
        if name in point_of:
            result = [spare for spare in result if distance(spares[spare]["place"], point_of[name]) <= args.point_reach]
        if name in hold_of and hold_of[name] in assigned:
            flop = spares[assigned[hold_of[name]]]["place"]
            result = [spare for spare in result if distance(spares[spare]["place"], flop) <= args.hold_reach]
        return result

    def cost(name, spare):
        place = spares[spare]["place"]
        total = 0.0
        for term, weight in neighbours[name]:
            point = term_place(term) if term[0] != "cell" else (
                spares[assigned[term[1]]]["place"] if term[1] in assigned else wanted.get(term[1]))
            if point is not None:
                total += weight * distance(place, point)
        return total

    # Take the nearest free spare of each cell's function, then improve cell by cell
    order = sorted((name for name in cells if cells[name]["function"] != "tie"),
                   key=lambda name: (cells[name]["function"] != "flop", name))

    hold_of.update(patch.get("holds", {}))
    holds_for = defaultdict(list)
    for gate, flop in hold_of.items():
        holds_for[flop].append(gate)

    def improve(keep=()):
        for _ in range(4):
            for name in order:
                if name in keep or name in holds_for:
                    continue
                current = assigned.pop(name)
                assigned[name] = min(candidates(name) + [current], key=lambda spare: (cost(name, spare), spare))

    # A flip-flop takes the nearest spare beside which its hold gates find spares too, and they are placed with it
    def place_holds(flop):
        for gate in holds_for.get(flop, []):
            if gate in assigned:
                continue
            options = candidates(gate)
            if not options:
                return False
            assigned[gate] = min(options, key=lambda spare: distance(spares[spare]["place"], spares[assigned[flop]]["place"]))
        return True

    def place_rest(keep=()):
        for name in order:
            if name in assigned:
                if name in holds_for and not place_holds(name):
                    sys.exit(f"spare_map: no free spare for the hold gates of {name} beside {assigned[name]}")
                continue
            if name in hold_of:
                continue
            options = candidates(name)
            if not options:
                sys.exit(f"spare_map: no free spare for {name} ({cells[name]['master']})")
            target = wanted.get(name, spares[options[0]]["place"])
            for spare in sorted(options, key=lambda spare: (distance(spares[spare]["place"], target), spare)):
                assigned[name] = spare
                if place_holds(name):
                    break
                for gate in holds_for[name]:
                    assigned.pop(gate, None)
                del assigned[name]
            else:
                sys.exit(f"spare_map: no free spare for {name} ({cells[name]['master']}) with its hold gates beside it")
        for name in order:
            if name in hold_of and name not in assigned:
                options = candidates(name)
                if not options:
                    sys.exit(f"spare_map: no free spare for {name} ({cells[name]['master']})")
                target = wanted.get(name, spares[options[0]]["place"])
                assigned[name] = min(options, key=lambda spare: distance(spares[spare]["place"], target))
        improve(keep)
        return sum(cost(name, assigned[name]) for name in order)

    # Each load of a routed signal takes the copy of it nearest to it: the pin's own net or the output of a buffer
    # or an even number of inverters that the routed design put on it. An inverter of the patch on a routed signal
    # gives way to a routed inverted copy that stands within a gate's wire of its loads.
    def copies(inst, pin):
        found = {(inst, pin): False}
        queue = [(inst, pin)]
        while queue and len(found) < 400:
            source = queue.pop(0)
            for other, other_pin in layout.nets.get(layout.net_of.get(source), []):
                if other_pin != "A" or other == "PIN" or SPARE.match(other):
                    continue
                function = function_of(layout.master(other))
                output = (other, "X" if function == "buffer" else "Y")
                if function in ("buffer", "inv") and output not in found and output in layout.net_of:
                    found[output] = found[source] != (function == "inv")
                    queue.append(output)
        return found

    def nearest(taps, term):
        return min(taps, key=lambda tap: (distance(layout.place(tap[0]), term_place(term)), tap))

    absorbed = []

    def take_copies():
        moved = 0
        for key in [key for key in loads if key[0] == "pin"]:
            taps = copies(key[1], key[2])
            # An inverter of the patch gives way only to an inverted copy whose driver has drive to spare, since a
            # weak one already carries its own loads
            even = [tap for tap, odd in taps.items() if not odd]
            odd = [tap for tap, odd in taps.items() if odd and tap[0] != "PIN"
                   and int(CELL.match(layout.master(tap[0])).group(2)) >= 2]
            for term in list(loads[key]):
                output = next((out for out, source in driver.items() if source[1] == term[1]), None)
                if term[0] == "cell" and cells[term[1]]["function"] == "inv" and odd and output and all(
                        distance(layout.place(nearest(odd, load)[0]), term_place(load)) <= args.gate_wire
                        for load in loads[output]):
                    for load in loads.pop(output, []):
                        loads[("pin",) + nearest(odd, load)].append(load)
                    del driver[output]
                    loads[key].remove(term)
                    absorbed.append(term[1])
                    assigned.pop(term[1], None)
                    order.remove(term[1])
                    moved += 1
                    continue
                tap = nearest(even, term)
                if ("pin",) + tap != key:
                    loads[key].remove(term)
                    loads[("pin",) + tap].append(term)
                    moved += 1
            if not loads[key]:
                del loads[key]
        find_neighbours()
        return moved

    # Take the copies once on the wanted places, so that the flip-flops are tried on the signals as they will be
    find_wanted()
    take_copies()
    wanted.clear()
    find_wanted()

    # A flip-flop decides where its cone goes, and cell-by-cell moves cannot carry a cone across the die, so each
    # flip-flop tries the spares nearest to every wanted place and routed pin of the patch, the rest placed anew
    for name in [name for name in order if cells[name]["function"] == "flop"]:
        options = candidates(name)
        if not options:
            sys.exit(f"spare_map: no free spare flip-flop on {registers[name]['clock']} for {name}")
        points = list(wanted.values()) + [term_place(term) for other in order for term, _ in neighbours[other]
                                          if term[0] != "cell"]
        tries = sorted({spare for point in points for spare in
                        sorted(options, key=lambda spare: distance(spares[spare]["place"], point))[:2]})
        fixed = {other: spare for other, spare in assigned.items()}
        best = None
        for spare in tries or options[:1]:
            assigned.clear()
            assigned.update(fixed)
            assigned[name] = spare
            try:
                total = place_rest(keep=set(fixed) | {name})
            except SystemExit as failure:
                print(f"spare_map: {name} on {spare}: {failure}", flush=True)
                continue
            if best is None or total < best[0]:
                best = (total, spare)
        if best is None:
            sys.exit(f"spare_map: no spare of {name} leaves room for the rest of the patch")
        assigned.clear()
        assigned.update(fixed)
        assigned[name] = best[1]
        print(f"spare_map: {name} on {best[1]}, the best of {len(tries)} tries", flush=True)
    place_rest(keep=set(name for name in order if cells[name]["function"] == "flop"))

    for _ in range(3):
        if not take_copies():
            break
        improve(keep=set(name for name in order if cells[name]["function"] == "flop"))

    # Repeat long nets with spare buffers, so that no wire runs further than the limit from its driver
    # A gate or register drives only a short wire, since the spares' small gates drive 500 um with slews of several
    # ns at the slow corner; a buffer near it takes the long wire.
    repeaters = []

    # A routed cell counts as a gate, whatever its kind, since the routed design may leave it no drive to spare
    def driven_by_buffer(source):
        if source[0] == "cell":
            return cells[source[1]]["function"] == "buffer"
        return False

    def free_buffers():
        return [spare for spare, data in spares.items() if data["function"] == "buffer" and data["free"]
                and spare not in assigned.values()]

    def clear(a, b):
        return layout.over_blocks(a, b) <= args.over_block

    # Cheapest chain of free buffers from the driver to a buffer within the limit of every far load, by wire length
    # and a cost for each repeater. A hop may not run far over a block, where only the top metal passes and the
    # antenna rule bites, so a net across the partition row goes through a channel's group.
    def chain(start, first_limit, far, free):
        def done(place):
            return all(distance(place, term_place(term)) <= args.max_wire and clear(place, term_place(term))
                       for term in far)

        best = {None: 0.0}
        before = {}
        queue = [(0.0, 0, None)]
        count = 0
        while queue:
            cost, _, node = heapq.heappop(queue)
            if cost > best.get(node, float("inf")):
                continue
            place = start if node is None else spares[node]["place"]
            if node is not None and done(place):
                path = [node]
                while before[path[-1]] is not None:
                    path.append(before[path[-1]])
                return path[::-1]
            limit = first_limit if node is None else args.max_wire
            for spare in free:
                hop = distance(place, spares[spare]["place"])
                total = cost + hop + args.repeater_cost
                if hop > limit or total >= best.get(spare, float("inf")) or not clear(place, spares[spare]["place"]):
                    continue
                best[spare] = total
                before[spare] = node
                count += 1
                heapq.heappush(queue, (total, count, spare))
        return None

    # Far loads that no one chain end can reach, such as a register's own hold gate and a load across the die, are
    # split into clusters, each with a chain of its own
    def repeat(key):
        source = source_term(key)
        if source is None:
            return
        start = term_place(source)
        limit = args.max_wire if driven_by_buffer(source) else args.pin_wire if source[0] == "pin" else \
            wire_limits.get(spares[assigned[source[1]]]["function"], args.gate_wire) if source[0] == "cell" else \
            args.gate_wire
        far = [term for term in loads[key] if distance(start, term_place(term)) > limit]
        clusters = []
        for term in sorted(far, key=lambda term: (-distance(start, term_place(term)), term)):
            for cluster in clusters:
                if all(distance(term_place(term), term_place(other)) <= args.max_wire for other in cluster):
                    cluster.append(term)
                    break
            else:
                clusters.append([term])
        for cluster in clusters:
            repeat_cluster(key, source, start, limit, cluster)

    def repeat_cluster(key, source, start, limit, far):
        free = free_buffers()
        if not free:
            sys.exit(f"spare_map: no free spare buffer to repeat net {key[1]}")
        before = max(distance(start, term_place(term)) for term in far)

        def reach(spare):
            return max(distance(spares[spare]["place"], term_place(term)) for term in far)

        # A gate keeps a wire under the buffers' limit where a buffer would gain less than half the gate's limit.
        # Its first hop goes to a buffer beside it, or within the buffers' limit where none stands beside it.
        near = [spare for spare in free if distance(start, spares[spare]["place"]) <= limit
                and clear(start, spares[spare]["place"])]
        first_limit = limit if near else args.max_wire
        if before <= args.max_wire and not driven_by_buffer(source):
            # A spare gate or register, or a routed cell whose load the ECO adds to, drives the far loads through the
            # free buffer nearest to it, since a small output stage gives slews of a nanosecond and more over a few
            # hundred um at the slow corner
            options = near or [spare for spare in free if distance(start, spares[spare]["place"]) <= args.max_wire
                               and clear(start, spares[spare]["place"])]
            if not options:
                sys.exit(f"spare_map: no free spare buffer within {args.max_wire:.0f} um of the driver of net {key[1]}")
            path = [min(options, key=lambda spare: (distance(start, spares[spare]["place"]), reach(spare), spare))]
        elif before <= args.max_wire:
            options = near or [spare for spare in free if distance(start, spares[spare]["place"]) <= args.max_wire
                               and clear(start, spares[spare]["place"])]
            best = min(options, key=lambda spare: (reach(spare), spare)) if options else None
            if best is None or reach(best) > before - args.gate_wire / 2:
                return
            path = [best]
        else:
            path = chain(start, first_limit, far, free)
            if path is None:
                ends = ", ".join(f"{term[1]} at {term_place(term)[0]:.0f} {term_place(term)[1]:.0f}" for term in far)
                print("spare_map: free buffers within 800 um: " + ", ".join(
                    f"{spare} {distance(start, spares[spare]['place']):.0f}" for spare in free
                    if distance(start, spares[spare]["place"]) <= 800), flush=True)
                print(f"spare_map: near {near}, first limit {first_limit}", flush=True)
                sys.exit(f"spare_map: no chain of free spare buffers repeats net {key[1]} ({before:.0f} um) "
                         f"from {start[0]:.0f} {start[1]:.0f} to {ends}")

        # Wire the chain: the far loads move to its last buffer, and each buffer drives the next
        current = key
        loads[key] = [term for term in loads[key] if term not in far]
        for spare in path:
            name = f"repeater{len(repeaters)}"
            cells[name] = {"name": name, "master": spares[spare]["master"], "function": "buffer", "register": False}
            assigned[name] = spare
            new_key = ("new", f"{key[1]}_repeated{len(repeaters)}")
            loads[current].append(("cell", name, "A"))
            driver[new_key] = ("cell", name, "X")
            loads[new_key] = []
            hop = distance(term_place(source_term(current)), spares[spare]["place"])
            repeaters.append((name, spare, current, new_key, hop, reach(spare)))
            print(f"spare_map: net {current[1]} repeated by {spare}, hop {hop:.0f} um, "
                  f"{reach(spare):.0f} um left to the farthest load", flush=True)
            current = new_key
        loads[current] = far
        repeat(current)

    # The long nets of the small gates (nor2, xor2, nand2) take the buffers beside them first, then the nets into new
    # registers, which cross the partition row through its channels, take their repeaters, the longest first, and
    # then the rest
    def crossing(key):
        source = source_term(key)
        start = term_place(source) if source else None
        into_register = any(term[0] == "cell" and term[2] == "D" and cells[term[1]]["function"] == "flop"
                            for term in loads[key])
        reach = max((distance(start, term_place(term)) for term in loads[key]), default=0.0) if start else 0.0
        long_crossing = into_register and reach > args.max_wire
        small = source is not None and source[0] == "cell" and source[1] in assigned and \
            spares[assigned[source[1]]]["function"] in ("nor2", "xor2", "nand2") and reach > args.gate_wire
        if not args.crossing_first:
            return (2 if long_crossing else 1, -reach, str(key))
        return (0 if small else 1 if long_crossing else 2, -reach, str(key))

    for key in sorted((key for key in loads if key[0] != "tie"), key=crossing):
        repeat(key)

    # Pin connections of the spares and moves of the changed points
    # A new register's output is the net that its spare's Q already drives along the scan chain.
    def net_name(net):
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def reference(key):
        if key[0] == "new":
            source = driver[key]
            if cells[source[1]]["function"] == "flop":
                return f"pin {{{assigned[source[1]]}}} {source[2]}"
            return f"new {{{net_name(key[1])}}}"
        if key[0] == "pin":
            return f"pin {{{key[1]}}} {key[2]}"
        if key[0] == "port":
            return f"port {{{key[1]}}}"
        return f"tie {key[1]}"

    def spare_pin(name, pin):
        if cells[name]["function"] == "inv" and spares[assigned[name]]["function"] == "xor2":
            return {"Y": "X"}.get(pin, pin)
        return pin

    pins = []
    moves = []
    for key, terms in loads.items():
        for term in terms:
            if term[0] == "cell":
                pins.append(f"    {{{{{assigned[term[1]]}}} {spare_pin(term[1], term[2])} {reference(key)}}}")
            else:
                moves.append(f"    {{{{{term[1]}}} {term[2]} {reference(key)}}}")
    for key, source in driver.items():
        if cells[source[1]]["function"] != "flop":
            pins.append(f"    {{{{{assigned[source[1]]}}} {spare_pin(source[1], source[2])} {reference(key)}}}")
    for name in order:
        if cells[name]["function"] == "inv" and spares[assigned[name]]["function"] == "xor2":
            pins.append(f"    {{{{{assigned[name]}}} B tie hi}}")
    resets = []
    reset_loads = defaultdict(int)
    for name, register in registers.items():
        if register["reset_pin"] is None:
            continue
        place = spares[assigned[name]]["place"]
        siblings = [sibling for sibling in register["reset_siblings"] if sibling in layout.components]
        if not siblings:
            sys.exit(f"spare_map: no routed register shares the reset of {name}")
        # Each reset net of the routed tree takes few new loads, so that its slew stays within the limit
        def reset_net(other):
            pin = next((pin for pin in ("RESET_B", "SET_B") if (other, pin) in layout.net_of), None)
            return layout.net_of.get((other, pin)) if pin else None

        siblings.sort(key=lambda other: (distance(place, layout.place(other)), other))
        close = [other for other in siblings
                 if distance(place, layout.place(other)) <= distance(place, layout.place(siblings[0])) + args.reset_reach]
        sibling = min(close, key=lambda other: (reset_loads[reset_net(other)] >= args.reset_loads,
                                                distance(place, layout.place(other)), other))
        reset_loads[reset_net(sibling)] += 1
        pin = next((pin for pin in ("RESET_B", "SET_B") if (sibling, pin) in layout.net_of), None)
        if pin is None:
            sys.exit(f"spare_map: {sibling} has no reset net in the routed DEF")
        pins.append(f"    {{{{{assigned[name]}}} RESET_B pin {{{sibling}}} {pin}}}")
        resets.append((name, sibling))

    with open(args.tcl, "w") as out:
        out.write("# Metal-only ECO patch, written by scripts/spare_map.py from the patch and the routed DEF; "
                  "do not edit\n\n")
        out.write("# Spare of each patch cell and repeater\n")
        out.write("set metal_cells {\n")
        for name in order + [repeater[0] for repeater in repeaters]:
            out.write(f"    {{{{{assigned[name]}}} {{{name}}} {spares[assigned[name]]['master']} {cells[name]['master']}}}\n")
        out.write("}\n\n# Pins of the spares, each to a new net, a routed pin's net, a port or its group's tie\n")
        out.write("set metal_pins {\n" + "\n".join(pins) + "\n}\n\n")
        out.write("# Changed points of the routed design, moved to the patch\n")
        out.write("set metal_moves {\n" + "\n".join(moves) + "\n}\n")

    # Report: each cell's spare and how far it stands from its wanted place, and the repeated nets
    with open(args.report, "w") as report:
        report.write(f"Spare mapping of {args.patch} on {args.def_file}\n\n")
        report.write(f"{'cell':48} {'spare':28} {'function':8} {'x':>8} {'y':>8} {'off':>7}\n")
        for name in order + [repeater[0] for repeater in repeaters]:
            spare = assigned[name]
            x, y = spares[spare]["place"]
            off = distance((x, y), wanted[name]) if name in wanted else 0.0
            report.write(f"{name:48} {spare:28} {cells[name]['function']:8} {x:8.1f} {y:8.1f} {off:7.1f}\n")
        report.write("\nInverters of the patch left out for a routed inverted copy of their input\n")
        report.write("".join(f"    {name}\n" for name in absorbed) or "    none\n")
        report.write("\nRepeaters (um of the hop from the net's driver, and on to the farthest load)\n")
        for name, spare, key, new_key, hop, after in repeaters:
            report.write(f"    {key[1]}: {spare}, {hop:.0f}, {after:.0f}\n")
        if not repeaters:
            report.write("    none\n")
        report.write("\nResets of the new flip-flops, from the nearest routed register on the same reset\n")
        for name, sibling in resets:
            report.write(f"    {name}: {sibling}\n")
        report.write("\nLongest wires, driver to farthest load (um)\n")
        for key, terms in sorted(loads.items(), key=lambda item: str(item[0])):
            source = source_term(key)
            if source is None or not terms:
                continue
            start = term_place(source)
            report.write(f"    {key[1]}: {max(distance(start, term_place(term)) for term in terms):.0f}\n")
    print(f"spare_map: {len(order)} cells on spares, {len(repeaters)} repeaters, {len(moves)} changed points; "
          f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
