#!/usr/bin/env python3
"""Floorplan, scan and spare cell check of a level"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

# Fill and decap cells of a routed layout are left out, so that the check reads it as it reads a placement
FILLER = re.compile(r"__(fill|decap)_")

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef",
                       "sky130_fd_sc_hd.lef")
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "techlef",
                        "sky130_fd_sc_hd__nom.tlef")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
PARTITION = "iso_partition"


# Kinds and masters of a spare group, with its number of buffers and flip-flops
def spare_mix(buffers4, buffers8, flops):
    cells = {"nand2": "nand2_1", "nor2": "nor2_1", "inv": "inv_2", "mux2": "mux2_1", "xor2": "xor2_1", "ao21": "a21o_1",
             "oa21": "o21a_1", "dly": "dlygate4sd3_1", "diode_0": "diode_2", "diode_1": "diode_2", "tie": "conb_1"}
    cells.update({f"buf4_{n}": "buf_4" for n in range(buffers4)})
    cells.update({f"buf8_{n}": "buf_8" for n in range(buffers8)})
    cells.update({f"ff_{n}": "sdfrtp_1" for n in range(flops)})
    return {kind: f"sky130_fd_sc_hd__{cell}" for kind, cell in cells.items()}


# Floorplan and scan targets of each level
PARTITION_TARGETS = {
    "utilization": 0.60,
    "max_area_mm2": 0.4902,
    "top_layer": "met4",
    "chains": {"clk": 4},
    "edges": {
        "north": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*", "part_id*", "bc_*", "need_*", "cfg_*"],
        "south": ["mu_*", "sort_*"],
        "east": ["ring_up_*"],
        "west": ["ring_dn_*"],
    },
    "layers": {"north": {"met2", "met4"}, "south": {"met2", "met4"}, "east": {"met3"}, "west": {"met3"}},
    "spares": {
        "regions": {region: "partition" for region in ("lane0", "lane1", "lane2", "lane3", "lane4", "sort")},
        "mixes": {"partition": spare_mix(2, 1, 1)},
        "clocks": {},
        "max_distance_um": 300.0,
    },
}
TOP_TARGETS = {
    "utilization": 0.55,
    "top_layer": "met5",
    "chains": {"clk": 4, "hclk": 1},
    "partition_chains": 16,
    "max_area_mm2": 6.95,
    "max_aspect": 1.25,
    "max_channel_um": 30.0,
    "west_margin_um": 50.0,
    "halo_um": 5.0,
    "gap_logic_share": 0.05,
    "sram_orientations": ["FS", "N", "FS"],
    "edges": {
        "north": ["hclk", "hresetn", "ahb_*", "scan_en", "test_mode", "scan_in*", "scan_out*"],
        "south": ["clk", "rst_n", "mu*_valid", "mu*_data*"],
        "east": ["out_*"],
        "west": ["calo_*"],
    },
    "layers": {"north": {"met2", "met4"}, "south": {"met2", "met4"}, "east": {"met3", "met5"}, "west": {"met3", "met5"}},
    "corner_pins": ["clk", "rst_n"],
    "corner_um": 60.0,
    "spares": {
        "regions": {"south": "full", "broadcast": "full", "write": "full", "read": "full", "north": "full",
                    "west": "channel", "channel": "channel"},
        "mixes": {"full": spare_mix(4, 2, 2), "channel": spare_mix(4, 2, 0)},
        "clocks": {("north", "ff_0"): "hclk"},
        "max_distance_um": 300.0,
    },
}


# Utilization targets size the outline, so a level may stand at most this far under its target
UTILIZATION_BAND = 0.03

# The two-lane derivative: two lanes in the partition, the partition's outline at its freeze and the top's goal,
# 55% at the freeze's cells with a reserve for closure
DERIVATIVE_PARTITION_MAX_AREA_MM2 = 0.2481
DERIVATIVE_TOP_MAX_AREA_MM2 = 5.9


def derivative_targets(targets, partition):
    targets = dict(targets)
    if not partition:
        targets["max_area_mm2"] = DERIVATIVE_TOP_MAX_AREA_MM2
        targets["stepped_partitions"] = True
    if partition:
        targets["max_area_mm2"] = DERIVATIVE_PARTITION_MAX_AREA_MM2
        targets["spares"] = dict(targets["spares"],
                                 regions={region: "partition" for region in ("lane0", "lane1", "sort")})
    return targets


LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(\w+)$")
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
NOT_LOGIC = re.compile(r"__(tap\w*|fill|decap|diode|conb)_\d+$")


class Report:
    def __init__(self, scope, pending):
        self.scope = scope
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.listed = 0

    def check(self, name, ok, detail):
        # A miss listed in the pending file is printed and not counted, and a
        # listed row whose check passes fails, so that stale rows are removed.
        key = f"{self.scope}.{name.replace(' ', '_')}"
        if key in self.pending:
            if ok:
                print(f"check: {name}: FAIL: passes, but {key} is listed as pending: {detail}", flush=True)
                self.failed += 1
            else:
                print(f"check: {name}: FAIL (pending, {key}): {detail}", flush=True)
                self.listed += 1
            self.pending.discard(key)
            return
        print(f"check: {name}: {'ok' if ok else 'FAIL'}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Rows of one scope, such as floorplan.kasama_gmt for the placed top and floorplan.kasama_gmt.routed for the routed
def read_pending(path, scope):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and words[0].startswith(f"{scope}.") and "." not in words[0][len(scope) + 1:]:
                keys.add(words[0])
    return keys


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            supplies = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                if re.search(r"USE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    supplies.add(pin.group(1))
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "supplies": supplies,
            }
    return macros


def read_pitches(path):
    pitches = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(path).read(), re.S | re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count = int(match.group(2)), int(match.group(3)), int(match.group(4))
        rows.append((x / scale, y / scale, (x + count * int(match.group(6))) / scale))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / scale if x else None, "y": int(y) / scale if y else None,
            }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if name:
            pins[name.group(1)] = {
                "direction": direction.group(1) if direction else "INOUT",
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
                "x": int(place.group(1)) / scale if place else None,
                "y": int(place.group(2)) / scale if place else None,
            }
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            body = entry.split("+", 1)[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", section(text, "SPECIALNETS")))
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in entry and "SOFT" in entry:
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if box:
                blockages.append([int(v) / scale for v in box.groups()])
    return {"scale": scale, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "soft_blockages": blockages}


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def number_in(name):
    found = re.findall(r"(\d+)", name.replace("u_sram", ""))
    return int(found[-1]) if found else -1


def flow_top_layer(level):
    text = open("flow/setup.tcl").read()
    block = re.search(r'if \{\$base eq "iso_partition"\} \{(.*?)\} else \{(.*?)\}', text, re.S)
    part = re.search(r"set top_layer (\S+)", block.group(1)).group(1)
    top = re.search(r"set top_layer (\S+)", block.group(2)).group(1)
    return part if level.startswith(PARTITION) else top


def check_outline(report, layout, targets, level):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    area = width * height / 1e6
    if level.startswith(PARTITION):
        report.check("outline", area <= targets["max_area_mm2"],
                     f"die {width:.2f} by {height:.2f} um, {area:.4f} mm2 (at most {targets['max_area_mm2']})")
        return
    report.check("outline", area <= targets["max_area_mm2"] and aspect <= targets["max_aspect"],
                 f"die {width:.2f} by {height:.2f} um, {area:.3f} mm2 (at most {targets['max_area_mm2']}), "
                 f"aspect {aspect:.3f} (at most {targets['max_aspect']})")


def sizing(utilization, targets):
    return targets["utilization"] - UTILIZATION_BAND <= utilization <= targets["utilization"]


def bounds(targets):
    return f"{100 * (targets['utilization'] - UTILIZATION_BAND):.0f}% to {100 * targets['utilization']:.0f}%"


def check_utilization(report, layout, macros, targets, level):
    rows = layout["rows"]
    if not rows:
        report.check("utilization", False, "the DEF has no rows")
        return
    row_height = min(r[1] for r in rows[1:]) - rows[0][1] if len(rows) > 1 else 2.72
    row_height = 2.72 if row_height <= 0 else row_height
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    srams = 0.0
    partitions = []
    unknown = set()
    for component in layout["components"].values():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if FILLER.search(component["master"]):
            continue
        if master["class"].startswith("CORE"):
            cells += width * height
        elif component["master"] == SRAM:
            srams += width * height
        elif component["master"].startswith(PARTITION):
            partitions.append(box_of(component, macros))
    if unknown:
        report.check("utilization", False, f"no LEF for {', '.join(sorted(unknown))}")
        return
    if level.startswith(PARTITION):
        utilization = cells / core_area
        report.check("utilization", sizing(utilization, targets),
                     f"cells and taps {cells:.0f} um2 over the core {core_area:.0f} um2 = {100 * utilization:.1f}% "
                     f"({bounds(targets)})")
        return
    footprint = sum((b[2] - b[0]) * (b[3] - b[1]) for b in partitions)
    partitions.sort()
    channels = 0.0
    for left, right in zip(partitions, partitions[1:]):
        channels += max(0.0, right[0] - left[2]) * max(0.0, min(left[3], right[3]) - max(left[1], right[1]))
    free = core_area - footprint - channels
    utilization = (cells + srams) / free
    report.check("utilization", sizing(utilization, targets),
                 f"cells, taps and SRAMs {cells + srams:.0f} um2 over the core less partitions and channels "
                 f"{free:.0f} um2 = {100 * utilization:.1f}% ({bounds(targets)})")


def check_placed(report, layout):
    unplaced = [name for name, c in layout["components"].items() if c["status"] not in ("PLACED", "FIXED")]
    report.check("placed", not unplaced, f"{len(layout['components'])} instances, {len(unplaced)} not placed"
                 + (f" ({unplaced[0]})" if unplaced else ""))


def check_pins(report, layout, targets, level):
    die = layout["die"]
    wrong_edge, wrong_layer, unmatched = [], [], []
    for name, pin in layout["pins"].items():
        if name in ("VPWR", "VGND"):
            continue
        if pin["x"] is None:
            wrong_edge.append(f"{name} unplaced")
            continue
        expected = [edge for edge, patterns in targets["edges"].items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not expected:
            unmatched.append(name)
            continue
        edge = edge_of(pin, die)
        if edge not in expected:
            wrong_edge.append(f"{name} on the {edge} edge, not the {expected[0]}")
        if pin["layer"] not in targets["layers"][edge]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not wrong_edge and not unmatched,
                 f"{len(layout['pins'])} pins, {len(wrong_edge)} on a wrong edge, {len(unmatched)} with no edge"
                 + "".join(f"; {text}" for text in (wrong_edge + unmatched)[:5]))
    report.check("pin layers", not wrong_layer,
                 f"{len(wrong_layer)} pins on a layer their edge does not take" + "".join(f"; {t}" for t in wrong_layer[:5]))

    # Pins on one edge and layer must stand at least the layer's track pitch apart
    pitches = read_pitches(TECH_LEF)
    crowded = []
    spans = []
    rows = defaultdict(list)
    for name, pin in layout["pins"].items():
        if name in ("VPWR", "VGND") or pin["x"] is None:
            continue
        edge = edge_of(pin, die)
        rows[(edge, pin["layer"])].append((pin["y"] if edge in ("east", "west") else pin["x"], name))
    for (edge, layer), places in sorted(rows.items()):
        places.sort()
        pitch = pitches.get(layer)
        if pitch is None:
            crowded.append(f"{layer} has no pitch in the technology LEF")
            continue
        closest = min((b[0] - a[0], a[1], b[1]) for a, b in zip(places, places[1:])) if len(places) > 1 else None
        spans.append(f"{edge} {layer}: {len(places)} pins from {places[0][0]:.1f} to {places[-1][0]:.1f} um"
                     + (f", closest {closest[0]:.2f} um" if closest else ""))
        if closest and closest[0] < pitch - 1e-6:
            crowded.append(f"{closest[1]} and {closest[2]} on {layer} stand {closest[0]:.2f} um apart, under the {pitch} um pitch")
    report.check("pin pitch", not crowded, "; ".join(crowded[:5] + spans))

    pins = layout["pins"]
    if level.startswith(PARTITION):
        clock = pins.get("clk")
        middle = (die[0] + die[2]) / 2
        report.check("clock pin", clock is not None and abs(clock["x"] - middle) <= 5.0,
                     f"clk at x {clock['x'] if clock else None} um, middle of the north edge at {middle:.2f} um")
        mismatched = []
        for name, pin in pins.items():
            for here, there in (("ring_up_out_", "ring_dn_in_"), ("ring_up_in_", "ring_dn_out_")):
                if name.startswith(here):
                    other = pins.get(there + name[len(here):])
                    if other is None or abs(other["y"] - pin["y"]) > 0.01:
                        mismatched.append(name)
        report.check("ring pins", not mismatched,
                     f"{len(mismatched)} ring outputs not level with the neighbour's inputs" + "".join(f"; {n}" for n in mismatched[:5]))
    else:
        far = [n for n in targets["corner_pins"] if n in pins and pins[n]["x"] ** 2 + pins[n]["y"] ** 2 > targets["corner_um"] ** 2]
        report.check("corner pins", not far, f"{', '.join(targets['corner_pins'])} within {targets['corner_um']} um of the "
                     f"south-west corner" + "".join(f"; {n} is not" for n in far))


def check_macros(report, layout, macros, targets, level):
    components = layout["components"]
    die = layout["die"]
    grid = 1.0 / layout["scale"] * 5
    blocks = {n: c for n, c in components.items() if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if level.startswith(PARTITION):
        report.check("macros", not blocks, f"{len(blocks)} macros in the partition")
        return
    outside, off_grid, overlapping = [], [], []
    boxes = {n: box_of(c, macros) for n, c in blocks.items()}
    for name, box in boxes.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            outside.append(name)
        if any(abs(v / grid - round(v / grid)) > 1e-6 for v in box[:2]):
            off_grid.append(name)
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]) > 0:
                overlapping.append(f"{first} and {second}")
    report.check("macros legal", not outside and not off_grid and not overlapping,
                 f"{len(blocks)} macros, {len(outside)} outside the die, {len(off_grid)} off the grid, {len(overlapping)} overlaps")

    # Partitions: one upright row, numbered west to east; the derivative may raise the last one to the full south band
    parts = sorted((number_in(n), n) for n, c in blocks.items() if c["master"].startswith(PARTITION))
    orients = {components[n]["orient"] for _, n in parts}
    xs = [components[n]["x"] for _, n in parts]
    ys = [components[n]["y"] for _, n in parts]
    rows = len(set(ys))
    stepped = (targets.get("stepped_partitions", False) and len(ys) > 1 and len(set(ys[:-1])) == 1
               and ys[-1] > ys[0])
    report.check("partition placement", len(parts) == 4 and orients == {"N"} and (rows == 1 or stepped)
                 and xs == sorted(xs),
                 f"{len(parts)} partitions, orientations {sorted(orients)}, {rows} row(s)"
                 f"{', the last raised' if stepped else ''}, {'west to east' if xs == sorted(xs) else 'out of order'}")
    part_boxes = [boxes[n] for _, n in parts]
    channels = [right[0] - left[2] for left, right in zip(part_boxes, part_boxes[1:])]
    report.check("channels", bool(channels) and max(channels) <= targets["max_channel_um"],
                 f"channels {', '.join(f'{c:.2f}' for c in channels)} um (at most {targets['max_channel_um']})")
    if part_boxes:
        report.check("west margin", part_boxes[0][0] - die[0] >= targets["west_margin_um"],
                     f"{part_boxes[0][0] - die[0]:.2f} um west of partition 0 for the ring wrap "
                     f"(at least {targets['west_margin_um']})")

    # SRAMs: three rows above the partitions, bank b in column b / 3 and row b % 3
    banks = sorted((number_in(n), n) for n, c in blocks.items() if c["master"] == SRAM)
    row_ys = sorted({components[n]["y"] for _, n in banks})
    faults = []
    if len(banks) != 12 or len(row_ys) != 3:
        faults.append(f"{len(banks)} SRAMs in {len(row_ys)} rows")
    else:
        columns = sorted({components[n]["x"] for _, n in banks})
        for bank, name in banks:
            component = components[name]
            row = row_ys.index(component["y"])
            column = columns.index(component["x"]) if component["x"] in columns else -1
            if row != bank % 3 or column != bank // 3:
                faults.append(f"bank {bank} in row {row + 1}, column {column}")
            if component["orient"] != targets["sram_orientations"][row]:
                faults.append(f"bank {bank} is {component['orient']} in row {row + 1}")
        if part_boxes and row_ys[0] < max(b[3] for b in part_boxes):
            faults.append("row 1 is not above the partitions")
    report.check("SRAM placement", not faults,
                 f"{len(banks)} SRAMs, rows 1 and 3 mirrored with read edges down, row 2 upright"
                 + "".join(f"; {f}" for f in faults[:5]))


def check_keepouts(report, layout, macros, targets, level):
    halo = targets.get("halo_um", 0.0)
    components = layout["components"]
    blocks = [box_of(c, macros) for c in components.values() if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    grown = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01) for b in blocks]
    inside, in_gaps = [], []
    soft = layout["soft_blockages"]
    allowed = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|tap|conb|diode)")
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or component["x"] is None:
            continue
        if FILLER.search(component["master"]):
            continue
        box = box_of(component, macros)
        if any(overlap(box, b) > 0 for b in grown):
            inside.append(name)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not allowed.search(component["master"]) and any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in soft):
            in_gaps.append(name)
    report.check("keep-outs", not inside, f"{len(inside)} cells within {halo} um of a macro" + "".join(f"; {n}" for n in inside[:3]))

    # The gaps between SRAMs keep logic out softly: the registers of the macros' side pins may stand there
    if not level.startswith(PARTITION):
        gap_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in soft)
        logic_area = sum(macros[components[n]["master"]]["size"][0] * macros[components[n]["master"]]["size"][1] for n in in_gaps)
        share = logic_area / gap_area if gap_area else 1.0
        report.check("SRAM gaps", bool(soft) and share <= targets["gap_logic_share"],
                     f"{len(soft)} soft blockages between SRAMs hold {len(in_gaps)} logic cells, {100 * share:.1f}% of their area "
                     f"(at most {100 * targets['gap_logic_share']:.0f}%)")


def check_layers(report, layout, targets, level):
    expected = targets["top_layer"]
    flow = flow_top_layer(level)
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb")).get("routing", {}).get("top_layer")
    report.check("routing layers", flow == expected and limits == expected,
                 f"the flow routes up to {flow} and the specification's limit is {limits}, where {expected} is required")
    highest = LAYER_ORDER.index(expected)
    used = {p["layer"] for p in layout["pins"].values()} | layout["special_layers"]
    above = sorted(layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest)
    report.check("layers used", not above, f"pins and supply wires on {', '.join(sorted(used))}"
                 + (f"; above {expected}: {', '.join(above)}" if above else ""))
    supply = {n: layout["pins"].get(n, {}).get("layers", set()) for n in ("VPWR", "VGND")}
    want = {"met4"} if level.startswith(PARTITION) else {"met5"}
    report.check("power pins", all(layers == want for layers in supply.values()),
                 f"VPWR on {sorted(supply['VPWR'])}, VGND on {sorted(supply['VGND'])}, expected {sorted(want)}")


# Nets of every pin, the clock of each scan flip-flop and the chains from each scan input
def trace_scan(layout, macros):
    components = layout["components"]
    pin_net = {}
    net_pins = layout["nets"]
    for net, pins in net_pins.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    def master_pins(name):
        return macros[components[name]["master"]]["pins"]

    def driver(net):
        for owner, pin in net_pins.get(net, []):
            if owner == "PIN":
                if layout["pins"].get(pin) is not None:
                    return ("PIN", pin)
            elif owner in components and master_pins(owner).get(pin) == "OUTPUT":
                return (owner, pin)
        return None

    # Clock port and edge of each scan flip-flop, traced through buffers, inverters and clock gates
    def clock_of(name):
        falling = "CLK_N" in master_pins(name)
        net = pin_net.get((name, "CLK_N" if falling else "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None, falling
            owner, pin = found
            if owner == "PIN":
                return pin, falling
            master = components[owner]["master"]
            if re.search(r"__(clk)?inv", master):
                falling = not falling
            source = "A" if "A" in master_pins(owner) else "CLK"
            net = pin_net.get((owner, source))
        return None, falling

    flops = {name for name, c in components.items() if "SCD" in macros.get(c["master"], {}).get("pins", {})}
    loads = defaultdict(list)
    for owner_pin, net in pin_net.items():
        loads[net].append(owner_pin)

    # Scan inputs and scan outputs behind a net, through the buffers and inverters that repair put in
    def reached(net):
        nexts, out, todo, seen_nets = [], [], [net], set()
        into = []
        while todo:
            current = todo.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN" and pin.startswith("scan_out["):
                    out.append(pin)
                elif owner in flops and pin == "SCD":
                    nexts.append(owner)
                elif owner in components and components[owner]["master"].startswith(PARTITION) and pin.startswith("scan_in["):
                    into.append(f"{owner}/{pin}")
                elif owner in components and repeater.search(components[owner]["master"]):
                    for output in ("X", "Y"):
                        if (owner, output) in pin_net:
                            todo.append(pin_net[(owner, output)])
        return nexts, out + into

    repeater = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
    chains = {}
    faults = []
    ports = sorted((number_in(p), p) for p in layout["pins"] if p.startswith("scan_in["))
    for index, port in ports:
        net = pin_net.get(("PIN", port))
        order = []
        seen = set()
        while net is not None:
            nexts, out = reached(net)
            if out:
                chains[index] = (order, out[0])
                break
            if len(nexts) != 1:
                break
            flop = nexts[0]
            if flop in seen:
                faults.append(f"chain {index} loops")
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))

    return {"pin_net": pin_net, "loads": loads, "flops": flops, "clock_of": clock_of, "chains": chains,
            "driver": driver, "faults": faults}


def check_scan(report, scan, targets, level):
    chains = scan["chains"]
    faults = list(scan["faults"])
    flops = scan["flops"]
    clock_of = scan["clock_of"]
    pin_net = scan["pin_net"]
    driver = scan["driver"]

    # Chains through the partitions at the top
    if not level.startswith(PARTITION):
        through = [i for i, (order, end) in chains.items() if "/" in end]
        report.check("partition chains", len(through) == targets["partition_chains"],
                     f"{len(through)} scan inputs lead into partitions (expected {targets['partition_chains']})")

    stitched = {i: c for i, c in chains.items() if "/" not in c[1]}
    counts = defaultdict(list)
    used = set()
    for index, (order, end) in stitched.items():
        if end != f"scan_out[{index}]":
            faults.append(f"scan_in[{index}] ends at {end}")
        clocks = {clock_of(f) for f in order}
        ports_seen = {c for c, _ in clocks}
        if len(ports_seen) != 1 or None in ports_seen:
            faults.append(f"chain {index} mixes clocks {sorted(str(c) for c in ports_seen)}")
        edges = [clock_of(f)[1] for f in order]
        changes = sum(1 for a, b in zip(edges, edges[1:]) if a != b)
        if changes > 1 or (changes == 1 and not edges[0]):
            faults.append(f"chain {index} changes edge {changes} times")
        if order:
            counts[next(iter(ports_seen))].append(len(order))
        used.update(order)
    missing = flops - used
    expected = targets["chains"]
    found = {clock: len(lengths) for clock, lengths in counts.items()}
    report.check("chains", found == expected and not missing and not faults,
                 f"{sum(found.values())} chains {dict(sorted(found.items()))} (expected {expected}), "
                 f"{len(used)} of {len(flops)} scan flip-flops" + "".join(f"; {f}" for f in faults[:5]))
    uneven = [c for c, lengths in counts.items() if max(lengths) > 1.1 * min(lengths)]
    report.check("chain lengths", bool(counts) and not uneven,
                 "; ".join(f"{clock} {min(lengths)} to {max(lengths)}" for clock, lengths in sorted(counts.items())))

    # A chain never ends on a synchronizer's first stage, which takes data from another clock
    ends_on_first = []
    for index, (order, end) in stitched.items():
        if not order:
            continue
        last = order[-1]
        source = driver(pin_net.get((last, "D"))) if pin_net.get((last, "D")) else None
        if source and source[0] in flops and clock_of(source[0])[0] != clock_of(last)[0]:
            ends_on_first.append(f"chain {index} ends on {last}")
    report.check("chain ends", not ends_on_first, f"{len(ends_on_first)} chains end on a synchronizer's first stage"
                 + "".join(f"; {t}" for t in ends_on_first))


def centre_of(component, macros):
    box = box_of(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


# Spare groups by region and number, read from the instance names
def spare_groups(layout, plan):
    groups = defaultdict(dict)
    misnamed = []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in plan["regions"]:
            misnamed.append(name)
            continue
        groups[(match.group(1), int(match.group(2)))][match.group(3)] = name
    return groups, misnamed


def check_spare_groups(report, layout, macros, plan, groups, misnamed, centres):
    components = layout["components"]
    if not groups and not misnamed:
        report.check("spare groups", False, "no spare cells in the layout")
        return

    # Mix of each group
    faults = [f"{name} is named by no rule of the plan" for name in sorted(misnamed)]
    for (region, number), cells in sorted(groups.items()):
        mix = plan["mixes"][plan["regions"][region]]
        label = f"{region}_{number}"
        missing = sorted(set(mix) - set(cells))
        extra = sorted(set(cells) - set(mix))
        if missing:
            faults.append(f"{label} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{label} has {', '.join(extra)} beyond its mix")
        for kind in sorted(set(mix) & set(cells)):
            # The repairs may size a spare flip-flop up for its scan path, which keeps it a spare of its kind
            master = components[cells[kind]]["master"]
            if kind.startswith("ff_") and re.fullmatch(r"sky130_fd_sc_hd__sdfrtp_[124]", master):
                continue
            if master != mix[kind]:
                faults.append(f"{label} {kind} is {short(master)}, not {short(mix[kind])}")

    # Regions, each with groups numbered from 0
    counts = {}
    for region in plan["regions"]:
        numbers = sorted(n for r, n in groups if r == region)
        counts[region] = len(numbers)
        if not numbers:
            faults.append(f"no {region} group")
        elif numbers != list(range(len(numbers))):
            faults.append(f"{region} groups numbered {', '.join(map(str, numbers))}")

    # One channel group in each channel between partitions, numbered from the west
    if "channel" in plan["regions"]:
        parts = sorted(box_of(c, macros) for c in components.values() if c["master"].startswith(PARTITION) and any(m.startswith(PARTITION) for m in macros))
        channels = list(zip(parts, parts[1:]))
        if not channels:
            faults.append("no channels between partitions for the channel groups")
        elif counts["channel"] != len(channels):
            faults.append(f"{counts['channel']} channel groups for {len(channels)} channels")
        for number, (left, right) in enumerate(channels):
            centre = centres.get(("channel", number))
            if centre and not (left[2] <= centre[0] <= right[0] and max(left[1], right[1]) <= centre[1] <= min(left[3], right[3])):
                faults.append(f"channel_{number} centre at ({centre[0]:.1f}, {centre[1]:.1f}) um is outside channel {number} "
                              f"(x {left[2]:.1f} to {right[0]:.1f} um)")

    # Area of the spares against the level's standard cells
    area = sum(w * h for w, h in (macros[components[n]["master"]]["size"] for c in groups.values() for n in c.values()
                                  if components[n]["master"] in macros))
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in components.values()
                    if c["master"] in macros and macros[c["master"]]["class"].startswith("CORE") and not FILLER.search(c["master"]))
    cells = sum(len(c) for c in groups.values())
    share = area / cell_area if cell_area else 0.0
    listed = f"; {len(faults)} {'fault' if len(faults) == 1 else 'faults'}" + "".join(f"; {f}" for f in faults[:8]) if faults else ""
    report.check("spare groups", not faults,
                 f"{len(groups)} groups ({', '.join(f'{r} {n}' for r, n in counts.items())}), {cells} cells, {area:.0f} um2, "
                 f"{100 * share:.2f}% of the level's {cell_area:.0f} um2 of standard cells" + listed)


def check_spare_distance(report, layout, macros, plan, centres):
    limit = plan["max_distance_um"]
    if not centres:
        report.check("spare distance", False, "no spare group to measure from")
        return
    worst, worst_name, worst_group, beyond, logic = -1.0, None, None, 0, 0
    for name, component in layout["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "CORE" or NOT_LOGIC.search(component["master"]) or name.startswith("spare_"):
            continue
        if component["x"] is None:
            continue
        x, y = centre_of(component, macros)
        distance, group = min((abs(x - gx) + abs(y - gy), key) for key, (gx, gy) in centres.items())
        logic += 1
        beyond += distance > limit
        if distance > worst:
            worst, worst_name, worst_group, worst_at = distance, name, group, (x, y)
    if worst_name is None:
        report.check("spare distance", False, "no logic cells in the layout")
        return
    report.check("spare distance", worst <= limit,
                 f"{logic} logic cells, {beyond} beyond {limit:.0f} um of a group centre; farthest {worst_name} at "
                 f"({worst_at[0]:.1f}, {worst_at[1]:.1f}) um, {worst:.1f} um from {worst_group[0]}_{worst_group[1]}")


def check_spare_pins(report, layout, macros, plan, groups, scan, used=()):
    components = layout["components"]
    ports = layout["pins"]
    pin_net = scan["pin_net"]
    loads = scan["loads"]
    flops = scan["flops"]
    if not groups:
        report.check("spare pins", False, "no spare cells to check")
        return

    def direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if ports.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = macros.get(components[owner]["master"]) if owner in components else None
        return master["pins"].get(pin, "INOUT") if master else "INOUT"

    # Driver of a net behind buffers and inverters, and behind clock gates on a clock, with the inversions passed
    def source(net, clock=False):
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(o, p) for o, p in loads.get(net, []) if direction(o, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None, inversions
            owner, pin = drivers[0]
            if owner == "PIN":
                return drivers[0], inversions
            master = components[owner]["master"]
            if REPEATER.search(master):
                inversions += pin == "Y"
                net = pin_net.get((owner, "A"))
            elif clock and CLOCK_GATE.search(master):
                net = pin_net.get((owner, "CLK"))
            else:
                return drivers[0], inversions
        return None, inversions

    # Scan inputs and scan outputs that a net reaches through buffers, and any other pin it reaches
    # Repair buffers a scan net with inverter pairs too, so an even number of inversions counts as a buffer.
    # The router's antenna diodes belong to the wire and are counted apart.
    antennas = []

    def scan_loads(net, seen, inversions=0):
        ends, stray = [], []
        for owner, pin in loads.get(net, []):
            if direction(owner, pin) == "OUTPUT":
                continue
            output = next((o for o in ("X", "Y") if (owner, o) in pin_net), None) if owner in components else None
            if owner in components and pin == "DIODE" and not owner.startswith("spare_") \
                    and re.search(r"__diode_\d+$", components[owner]["master"]):
                antennas.append(owner)
            elif owner == "PIN" and pin.startswith("scan_out[") or owner in flops and pin == "SCD":
                (stray if inversions % 2 else ends).append(pin if owner == "PIN" else f"{owner}/SCD")
            elif owner != "PIN" and REPEATER.search(components[owner]["master"]) and pin == "A" and output \
                    and pin_net[(owner, output)] not in seen:
                seen.add(pin_net[(owner, output)])
                more, other = scan_loads(pin_net[(owner, output)], seen, inversions + (output == "Y"))
                ends += more
                stray += other
            else:
                stray.append(pin if owner == "PIN" else f"{owner}/{pin}")
        return ends, stray

    faults = []
    checked = 0
    for (region, number), cells in sorted(groups.items()):
        low, high = f"spare_{region}_{number}_lo", f"spare_{region}_{number}_hi"
        clock_port = {kind: plan["clocks"].get((region, kind), "clk") for kind in cells}
        for kind, name in sorted(cells.items()):
            master = macros.get(components[name]["master"])
            if master is None:
                faults.append(f"{name} has no LEF")
                continue
            for pin, way in sorted(master["pins"].items()):
                if pin in master["supplies"]:
                    continue
                # A used spare keeps only its scan pins' rules; its other pins are on the ECO's nets
                if name in used and not (kind.startswith("ff_") and pin in ("SCE", "CLK", "SCD", "Q")):
                    continue
                checked += 1
                net = pin_net.get((name, pin))
                where = f"{name}/{pin} on {net or 'no net'}"
                if kind.startswith("ff_") and pin == "SCE":
                    found, inversions = source(net)
                    if found != ("PIN", "scan_en") or inversions % 2:
                        faults.append(f"{where}, not the scan_en tree")
                elif kind.startswith("ff_") and pin == "CLK":
                    found, _ = source(net, clock=True)
                    if found != ("PIN", clock_port[kind]):
                        faults.append(f"{where}, not the {clock_port[kind]} tree")
                elif kind.startswith("ff_") and pin == "SCD":
                    found, inversions = source(net)
                    chained = found is not None and (found[0] == "PIN" and found[1].startswith("scan_in[")
                                                     or found[0] in flops and found[1] == "Q")
                    if not chained or inversions % 2:
                        faults.append(f"{where}, not a scan chain net")
                elif kind.startswith("ff_") and pin == "Q":
                    ends, stray = scan_loads(net, {net}) if net else ([], [])
                    if name in used:
                        stray = []
                    if len(ends) != 1 or stray:
                        faults.append(f"{where} reaches {', '.join((ends + stray)[:3]) or 'nothing'}, not one scan input")
                else:
                    if kind.startswith("ff_"):
                        wanted = {"D": low, "RESET_B": high}.get(pin)
                    elif kind == "tie":
                        wanted = {"LO": low, "HI": high}.get(pin)
                    elif kind.startswith("diode_"):
                        wanted = None
                    else:
                        wanted = low if way == "INPUT" else None
                    if net != wanted:
                        faults.append(f"{where}, not {wanted}" if wanted else f"{where}, which must be open")

        # Tie nets stay inside their group
        members = set(cells.values())
        for net in (low, high):
            for owner, pin in layout["nets"].get(net, []):
                if owner == "PIN":
                    faults.append(f"{net} reaches the port {pin}")
                elif owner not in members:
                    faults.append(f"{net} reaches {owner}/{pin}")
    report.check("spare pins", not faults, f"{checked} pins of {sum(len(c) for c in groups.values())} spare cells"
                 + (f", {len(used)} of them used and held to their scan pins alone" if used else "") + ", "
                 f"{len(faults)} on a wrong net, {len(antennas)} antenna diodes on the flip-flops' scan outputs"
                 + "".join(f"; {f}" for f in sorted(faults)[:6]))


def check_spare_chains(report, plan, groups, scan):
    chains = scan["chains"]
    clock_of = scan["clock_of"]
    chain_of = {flop: index for index, (order, end) in chains.items() for flop in order}
    spares = sorted((name, plan["clocks"].get((region, kind), "clk"))
                    for (region, number), cells in groups.items() for kind, name in cells.items() if kind.startswith("ff_"))
    if not spares:
        report.check("spare chains", False, "no spare flip-flops in the layout")
        return
    # A flip-flop on a wrong clock also spoils its chain, so its own fault is listed first
    clocked, chained = [], []
    used = defaultdict(set)
    for name, clock in spares:
        port = clock_of(name)[0]
        if port != clock:
            clocked.append(f"{name} is clocked by {port or 'no port'}, not {clock}")
        index = chain_of.get(name)
        if index is None:
            chained.append(f"{name} is on no chain")
            continue
        order, end = chains[index]
        clocks = {clock_of(flop)[0] for flop in order}
        if end != f"scan_out[{index}]" or clocks != {clock}:
            chained.append(f"{name} is on chain {index}, which ends at {end} and is clocked by "
                           f"{', '.join(sorted(map(str, clocks)))}")
        used[clock].add(index)
    faults = clocked + chained
    report.check("spare chains", not faults,
                 f"{len(spares)} spare flip-flops, {len(spares) - len({f.split()[0] for f in faults})} clocked and on a chain "
                 f"of their clock; " + ", ".join(f"{c} chains {' '.join(map(str, sorted(i)))}" for c, i in sorted(used.items()))
                 + "".join(f"; {f}" for f in faults[:6]))


# Spares that an ECO used, from its mapping report and its delay and diode lists
MAPPED = re.compile(r"^\S+\s+(spare_\S+)\s+\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+$")


def read_used(folder):
    used = {}
    mapping = os.path.join(folder, "spare_map.txt")
    lines = open(mapping).read().splitlines()
    header = next((i for i, line in enumerate(lines) if line.split()[:2] == ["cell", "spare"]), None)
    if header is None:
        raise OSError(f"no table of spares in {mapping}")
    for line in lines[header + 1:]:
        if not line.strip():
            break
        match = MAPPED.match(line.strip())
        if not match:
            raise OSError(f"{mapping}: cannot read '{line.strip()}'")
        used[match.group(1)] = f"patch cell {line.split()[0]}"
    for name, what in (("eco_delays.txt", "hold delay"), ("eco_diodes.txt", "antenna diode"),
                       ("eco_buffers.txt", "slew and load buffer")):
        for line in open(os.path.join(folder, name)):
            if line.strip():
                used[line.split()[0]] = what
    return used


def check_used_spares(report, layout, macros, plan, groups, scan, used):
    components = layout["components"]
    pin_net = scan["pin_net"]
    spares = {name: (region, kind) for (region, number), cells in groups.items() for kind, name in cells.items()}
    faults = []
    for name, what in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name} ({what}) is no spare of the layout")
            continue
        region, kind = spares[name]
        group = re.match(r"^(spare_[a-z]+\d*_\d+)_", name).group(1)
        master = macros[components[name]["master"]]
        nets = []
        for pin in sorted(master["pins"]):
            if pin in master["supplies"] or kind.startswith("ff_") and pin in ("SCE", "CLK", "SCD"):
                continue
            nets.append(f"{pin} {pin_net.get((name, pin), 'open')}")
        print(f"used: {name} {short(components[name]['master'])}, {what}: {', '.join(nets)}", flush=True)
        # A used spare has left its tie net, or has a driven output or a wired diode
        wired = [pin for pin in master["pins"] if pin not in master["supplies"] and pin_net.get((name, pin))
                 and not pin_net[(name, pin)].startswith(group + "_")
                 and not (kind.startswith("ff_") and pin in ("SCE", "CLK", "SCD", "Q"))]
        if not wired:
            faults.append(f"{name} ({what}) is listed as used, but none of its pins is on a net of the ECO")
    report.check("spares used", bool(used) and not faults,
                 f"{len(used)} spares used by the ECO" + "".join(f"; {f}" for f in faults[:6]))

    # Spares left in each region and of each kind
    left = defaultdict(lambda: defaultdict(int))
    total = defaultdict(lambda: defaultdict(int))
    for name, (region, kind) in spares.items():
        kind = re.sub(r"_\d+$", "", kind)
        total[region][kind] += 1
        left[region][kind] += name not in used
    kinds = sorted({kind for region in total for kind in total[region]})
    print(f"left: {'region':10}" + "".join(f"{kind:>7}" for kind in kinds))
    for region in sorted(total):
        print(f"left: {region:10}" + "".join(f"{f'{left[region][kind]}/{total[region][kind]}':>7}" for kind in kinds))
    free = sum(sum(counts.values()) for counts in left.values())
    report.check("spares left", free > 0, f"{free} of {len(spares)} spares free, "
                 + ", ".join(f"{region} {sum(left[region].values())}" for region in sorted(left)))


def check_spares(report, layout, macros, targets, scan, used=None):
    plan = targets["spares"]
    groups, misnamed = spare_groups(layout, plan)
    components = layout["components"]
    centres = {}
    for key, cells in groups.items():
        points = [centre_of(components[n], macros) for n in cells.values()
                  if components[n]["master"] in macros and components[n]["x"] is not None]
        if points:
            centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    check_spare_groups(report, layout, macros, plan, groups, misnamed, centres)
    check_spare_distance(report, layout, macros, plan, centres)
    check_spare_pins(report, layout, macros, plan, groups, scan, used or {})
    check_spare_chains(report, plan, groups, scan)
    if used is not None:
        check_used_spares(report, layout, macros, plan, groups, scan, used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True,
                        choices=[PARTITION, "kasama_gmt", f"{PARTITION}_l2", "kasama_gmt_l2"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, beside the kit's cells")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key and reason a line")
    parser.add_argument("--routed", action="store_true",
                        help="routed layout: the spare cells' checks alone, under pending keys floorplan.LEVEL.routed")
    parser.add_argument("--no-spares", action="store_true",
                        help="layout of a release before 1.2, which must hold no spare cells")
    parser.add_argument("--eco", metavar="FOLDER",
                        help="reports of a metal-only ECO (spare_map.txt, eco_delays.txt, eco_diodes.txt, "
                             "eco_buffers.txt), whose "
                             "spares are listed with their nets and held to their scan pins alone")
    args = parser.parse_args()

    scope = f"floorplan.{args.level}" + ".routed" * args.routed
    report = Report(scope, read_pending(args.pending, scope))
    targets = PARTITION_TARGETS if args.level.startswith(PARTITION) else TOP_TARGETS
    if args.level.endswith("_l2"):
        targets = derivative_targets(targets, args.level.startswith(PARTITION))
    print(f"check_floorplan: {args.level} from {args.def_file}", flush=True)
    try:
        macros = read_lef([KIT_LEF] + args.lef)
        layout = read_def(args.def_file)
        used = read_used(args.eco) if args.eco else None
    except (OSError, AttributeError) as error:
        report.check("inputs", False, f"cannot read the layout: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(1)

    # Floorplan and scan, which the routed layout keeps from the placement
    scan = trace_scan(layout, macros)
    if not args.routed:
        check_outline(report, layout, targets, args.level)
        check_placed(report, layout)
        check_utilization(report, layout, macros, targets, args.level)
        check_macros(report, layout, macros, targets, args.level)
        check_keepouts(report, layout, macros, targets, args.level)
        check_pins(report, layout, targets, args.level)
        check_layers(report, layout, targets, args.level)
        check_scan(report, scan, targets, args.level)

    # Spare cells
    if args.no_spares:
        spares = sorted(name for name in layout["components"] if name.startswith("spare_"))
        report.check("spare groups", not spares, f"{len(spares)} spare cells in a layout from before the spares"
                     + "".join(f"; {name}" for name in spares[:3]))
    else:
        check_spares(report, layout, macros, targets, scan, used)

    # Report pending rows that name no check
    for key in sorted(report.pending):
        print(f"check: pending: FAIL: {key} names no check of this script", flush=True)
        report.failed += 1

    print(f"{report.listed} listed as pending")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
