#!/usr/bin/env python3
"""Spare cell groups of a placed level"""

import argparse
import math
import os
import re

import numpy as np

# Cells that are not logic: taps, fill, decap, diodes, ties and the spares themselves
NOT_LOGIC = re.compile(r"__(tap|fill|decap|diode|conb)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
PARTITION = "iso_partition"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT = "sky130_fd_sc_hd__"

# Reach of a group: the specification's 300 um, planned at 240 um at the top, since legalization, the port buffers
# and the later repairs moved cells up to 50 um further out
PLAN_REACH_UM = 240.0

# The partition's area holds few groups, so they are spread to reach its cells within less margin
PARTITION_REACH_UM = 280.0

# Logic cells that one group stands for, which sets the least number of groups of a region
CELLS_PER_GROUP = {"top": 600, "partition": 4000}

# Cells of each mix, by kind
GATES = [("nand2", "nand2_1"), ("nor2", "nor2_1"), ("inv", "inv_2"), ("mux2", "mux2_1"), ("xor2", "xor2_1"),
         ("ao21", "a21o_1"), ("oa21", "o21a_1")]
COMMON = [("dly", "dlygate4sd3_1"), ("diode_0", "diode_2"), ("diode_1", "diode_2"), ("tie", "conb_1")]
TOP_BUFFERS = [(f"buf4_{n}", "buf_4") for n in range(4)] + [(f"buf8_{n}", "buf_8") for n in range(2)]
MIXES = {
    "full": GATES + TOP_BUFFERS + COMMON + [("ff_0", "sdfrtp_1"), ("ff_1", "sdfrtp_1")],
    "plain": GATES + TOP_BUFFERS + COMMON,
    "partition": GATES + [("buf4_0", "buf_4"), ("buf4_1", "buf_4"), ("buf8_0", "buf_8")] + COMMON
    + [("ff_0", "sdfrtp_1")],
}

# Points along every strip that the grids miss, for the two-lane derivative; the released plan keeps its grids alone
STRIP_POINTS = os.environ.get("SPARE_STRIP_POINTS") == "1"

# A fence larger than this, such as a whole strip given to one unit, leaves room for groups inside it
ROOMY_FENCE_UM2 = 100000.0

# Width of a group's cluster; its cells stand in rows of this width with a site between them
CLUSTER_UM = 26.0
ROW_UM = 2.72


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, macros = [], []
    for name, master, x, y, orient in COMPONENT.findall(body):
        if master not in sizes:
            raise SystemExit(f"spares: no LEF for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        entry = (name.replace("\\", ""), master, left, bottom, width, height)
        if master.startswith(PARTITION) or master == SRAM:
            macros.append(entry)
        elif not NOT_LOGIC.search(master) and not name.startswith("spare_"):
            cells.append(entry)

    # Signal pins stand for the buffers that the detailed placement stage puts beside them
    if "\nPINS" in text:
        for chunk in text[text.index("\nPINS"):text.index("END PINS")].split(";"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
            name = re.search(r"- (\S+) \+ NET", chunk)
            if place and name and "USE SIGNAL" in chunk and "SPECIAL" not in chunk:
                cells.append((f"pin {name.group(1)}", "pin", int(place.group(1)) / scale, int(place.group(2)) / scale,
                              0.0, 0.0))
    # Fenced boxes, which their own cells fill
    fences = []
    if "\nREGIONS" in text:
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              text[text.index("\nREGIONS"):text.index("END REGIONS")]):
            left, bottom, right, top = (int(v) / scale for v in box)
            if (right - left) * (top - bottom) <= ROOMY_FENCE_UM2:
                fences.append(("fence", "fence", left, bottom, right - left, top - bottom))
    return die, cells, macros, fences


def centres(cells):
    return np.array([(left + width / 2, bottom + height / 2) for _, _, left, bottom, width, height in cells])


def distances(points, centre):
    return np.abs(points - np.asarray(centre)).sum(axis=1)


def greedy_cover(points, candidates, reach, placed):
    """Centres that bring every point within reach, each covering the most points still left"""
    chosen = []
    left = np.ones(len(points), bool)
    for centre in placed:
        left &= distances(points, centre) > reach
    while left.any():
        remaining = points[left]
        counts = np.array([(distances(remaining, c) <= reach).sum() for c in candidates])
        if counts.max() == 0:
            raise SystemExit(f"spares: {left.sum()} cells lie out of reach of every free place")
        best = candidates[int(counts.argmax())]
        chosen.append(best)
        left &= distances(points, best) > reach
    return chosen


def spread(points, candidates, placed, count):
    """More centres where the logic is densest and no group stands yet"""
    chosen = []
    half = PLAN_REACH_UM / 2
    while len(chosen) < count:
        far = np.ones(len(points), bool)
        for centre in list(placed) + chosen:
            far &= distances(points, centre) > half
        counts = np.array([((distances(points, c) <= half) & far).sum() for c in candidates])
        chosen.append(candidates[int(counts.argmax())])
    return chosen


def minimax(points, fixed, groups, places, rounds=30):
    """Move each group to the middle of the cells nearest to it, keeping the best spread found"""
    def spread_of(current):
        return np.min(np.stack([distances(points, g) for g in list(fixed) + current]), axis=0).max()

    best = [tuple(g) for g in groups]
    if not best:
        return best, spread_of(best) if fixed else 0.0
    best_reach = spread_of(best)
    current = [np.asarray(g, float) for g in groups]
    for _ in range(rounds):
        nearest = np.stack([distances(points, g) for g in list(fixed) + current]).argmin(axis=0) - len(fixed)
        moved = []
        for index, centre in enumerate(current):
            mine = points[nearest == index]
            if not len(mine):
                moved.append(centre)
                continue
            u = mine[:, 0] + mine[:, 1]
            v = mine[:, 0] - mine[:, 1]
            middle_u = (u.min() + u.max()) / 2
            middle_v = (v.min() + v.max()) / 2
            target = np.array([(middle_u + middle_v) / 2, (middle_u - middle_v) / 2])
            moved.append(places[int(distances(places, target).argmin())])
        current = moved
        reach = spread_of(current)
        if reach < best_reach:
            best, best_reach = [tuple(g) for g in current], reach
    return best, best_reach


def prune(points, fixed, groups, places, reach, least):
    """Drop groups while the others, spread again, still reach every cell"""
    while len(groups) > max(least, 1):
        unique = []
        for index in range(len(groups)):
            others = list(fixed) + groups[:index] + groups[index + 1:]
            alone = np.min(np.stack([distances(points, g) for g in others]), axis=0) > reach if others else \
                np.ones(len(points), bool)
            unique.append(alone.sum())
        drop = int(np.argmin(unique))
        trial, spread_reach = minimax(points, fixed, groups[:drop] + groups[drop + 1:], places)
        if spread_reach > reach:
            break
        groups = [tuple(g) for g in trial]
    return groups


def fewest(points, fixed, places, reach, least, most):
    """The fewest groups, seeded farthest first and then spread, that reach every cell"""
    best = None
    for count in range(max(least, 1), most + 1):
        seeds = []
        for _ in range(count):
            centres_now = list(fixed) + seeds
            if centres_now:
                gap = np.min(np.stack([distances(points, g) for g in centres_now]), axis=0)
                far = points[int(gap.argmax())]
            else:
                far = points[int(distances(points, points.mean(axis=0)).argmax())]
            seeds.append(tuple(places[int(distances(places, far).argmin())]))
        chosen, spread_reach = minimax(points, fixed, seeds, places)
        if best is None or spread_reach < best[1]:
            best = (chosen, spread_reach)
        if spread_reach <= reach:
            return chosen
    return None


def densest(points, candidates, radius):
    counts = np.array([(np.abs(points - c).max(axis=1) <= radius).sum() for c in candidates])
    return candidates[int(counts.argmax())]


# Room that a group's centre keeps from each kind of box: the SRAMs' pin rows and the fences need space for later
# buffers and diodes, while the strips beside the partitions are only 40 um wide
KEEP_UM = {SRAM: 20.0, "fence": 15.0, PARTITION: 8.0}


def free_places(die, macros, step=10.0):
    """Candidate centres on a grid over the core, clear of the macros and the fences"""
    xs = np.arange(die[0] + 15.0, die[2] - 14.0, step)
    ys = np.arange(die[1] + 15.0, die[3] - 14.0, step)
    grid = np.array([(x, y) for x in xs for y in ys])
    free = np.ones(len(grid), bool)
    for _, master, left, bottom, width, height in macros:
        keep = KEEP_UM[PARTITION if master.startswith(PARTITION) else master]
        inside = ((grid[:, 0] > left - keep) & (grid[:, 0] < left + width + keep)
                  & (grid[:, 1] > bottom - keep) & (grid[:, 1] < bottom + height + keep))
        free &= ~inside
    return grid[free]


def strip_points(die, macros, fences, grid, step):
    """Points along the middle of each strip between a macro and its neighbour or the die edge that the grid misses"""
    boxes = [(left, bottom, left + width, bottom + height) for _, _, left, bottom, width, height in macros]
    strips = []
    for left, bottom, right, top in boxes:
        east = min([b[0] for b in boxes if b[0] >= right and b[1] < top and b[3] > bottom] + [die[2]])
        west = max([b[2] for b in boxes if b[2] <= left and b[1] < top and b[3] > bottom] + [die[0]])
        north = min([b[1] for b in boxes if b[1] >= top and b[0] < right and b[2] > left] + [die[3]])
        south = max([b[3] for b in boxes if b[3] <= bottom and b[0] < right and b[2] > left] + [die[1]])
        strips += [(right, bottom, east, top), (west, bottom, left, top), (left, top, right, north), (left, south, right, bottom)]
    found = []
    for left, bottom, right, top in strips:
        if right - left <= 0 or top - bottom <= 0 or within(grid, (left, bottom, right, top)).any():
            continue
        if right - left < top - bottom:
            line = [((left + right) / 2, y) for y in np.arange(bottom + step / 2, top, step)]
        else:
            line = [(x, (bottom + top) / 2) for x in np.arange(left + step / 2, right, step)]
        found += [(x, y) for x, y in line if die[0] + 15.0 <= x <= die[2] - 14.0 and die[1] + 15.0 <= y <= die[3] - 14.0]
    if not found:
        return np.zeros((0, 2))
    found = np.unique(np.round(np.array(found), 3), axis=0)
    clear = np.ones(len(found), bool)
    for _, _, left, bottom, width, height in macros + fences:
        clear &= ~within(found, (left, bottom, left + width, bottom + height))
    return found[clear]


def within(points, box):
    left, bottom, right, top = box
    return (points[:, 0] >= left) & (points[:, 0] < right) & (points[:, 1] >= bottom) & (points[:, 1] < top)


def top_plan(die, cells, macros, places):
    """Groups of each region of the top, and one at mid-height in each channel between partitions"""
    partitions = sorted(m for m in macros if m[1].startswith(PARTITION))
    srams = [m for m in macros if m[1] == SRAM]
    row_bottoms = sorted({m[3] for m in srams})
    row_middles = [y + srams[0][5] / 2 for y in row_bottoms]
    sram_west = min(m[2] for m in srams)
    row_bottom = partitions[0][3]
    row_top = row_bottom + partitions[0][5]
    row_middle = (row_bottom + row_top) / 2
    width, height = die[2], die[3]

    # Regions, the west margin ahead of the bands that it cuts, and each end of the partition row with its band
    regions = [
        ("south", [(0.0, 0.0, width, row_bottom), (0.0, row_bottom, width, row_middle)], "full"),
        ("broadcast", [(0.0, row_middle, width, row_middles[0])], "full"),
        ("west", [(0.0, row_bottoms[0], sram_west, height)], "plain"),
        ("write", [(sram_west, row_middles[0], width, row_middles[1])], "full"),
        ("read", [(sram_west, row_middles[1], width, row_middles[2])], "full"),
        ("north", [(sram_west, row_middles[2], width, height)], "full"),
    ]
    channels = [(left[2] + left[4], row_bottom, right[2], row_top) for left, right in zip(partitions, partitions[1:])]

    # Points every 50 um over the core outside the macros, so that the repeaters and repair cells that the clock
    # tree's and the route's repairs add later, wherever they stand, are within reach too
    points = centres(cells)
    lanes = free_places(die, macros, step=50.0)
    strips = strip_points(die, macros, [], lanes, 50.0) if STRIP_POINTS else np.zeros((0, 2))
    points = np.vstack([points, lanes, strips])
    print(f"spares: {len(lanes) + len(strips)} points over the core besides the cells, {len(strips)} of them in strips "
          f"that the grid misses")
    taken = np.zeros(len(points), bool)
    in_channel = np.zeros(len(points), bool)
    for box in channels:
        in_channel |= within(points, box)
    groups = []
    for index, (left, bottom, right, top) in enumerate(channels):
        groups.append(("channel", index, "plain", ((left + right) / 2, (bottom + top) / 2)))

    # Each region's groups reach the cells that the groups before them leave out of reach
    placed = [g[3] for g in groups]
    for name, boxes, mix in regions:
        mine = np.zeros(len(points), bool)
        room = np.zeros(len(places), bool)
        for box in boxes:
            mine |= within(points, box)
            room |= within(places, box)
        if name != "west":
            room &= ~within(places, regions[2][1][0])
        mine &= ~taken
        taken |= mine
        if not mine.any():
            continue
        region_points = points[mine]
        region_places = places[room]
        least = math.ceil(len(region_points) / CELLS_PER_GROUP["top"])
        chosen = greedy_cover(region_points, region_places, PLAN_REACH_UM, placed)
        fewer = fewest(region_points, placed, region_places, PLAN_REACH_UM, least, len(chosen) - 1)
        if fewer is not None:
            chosen = fewer
        elif len(chosen) < least:
            chosen += spread(region_points, region_places, placed + chosen, least - len(chosen))
        chosen, reach = minimax(region_points, placed, chosen, region_places)
        placed += chosen
        for index, centre in enumerate(sorted(chosen, key=lambda c: (c[0], c[1]))):
            groups.append((name, index, mix, tuple(centre)))
        print(f"spares: {name}: {len(region_points)} logic cells, {len(chosen)} groups "
              f"({least} by cell count), farthest cell {reach:.0f} um")
    print(f"spares: channel: {in_channel.sum()} logic cells, {len(channels)} groups")
    return groups


# Units of the partition: each lane, and the cancel and sort with the ring link that feeds them
def partition_unit(name):
    lane = re.match(r"g_lane\[(\d)\]", name)
    if lane:
        return f"lane{lane.group(1)}"
    if re.match(r"u_(sort|cancel|ring)\b", name):
        return "sort"
    return None


def partition_plan(die, cells, places):
    """A group at the heart of each lane and of the sort, and more where the logic is out of reach"""
    points = centres(cells)
    units = [partition_unit(cell[0]) for cell in cells]
    groups = []
    lanes = sorted({unit for unit in units if unit and unit.startswith("lane")}, key=lambda unit: int(unit[4:]))
    for unit in lanes + ["sort"]:
        mine = np.array([u == unit for u in units])
        if not mine.any():
            raise SystemExit(f"spares: no cells of {unit} in the partition")
        groups.append((unit, 0, "partition", tuple(densest(points[mine], places, 40.0))))
        print(f"spares: {unit}: {mine.sum()} named cells, group at {groups[-1][3][0]:.0f} {groups[-1][3][1]:.0f}")

    # Add groups at the cells farthest from the others until the spread of the groups reaches every cell
    labels = [g[0] for g in groups]
    seeds = [g[3] for g in groups]
    named = np.array([u is not None for u in units])
    least = math.ceil(len(points) / CELLS_PER_GROUP["partition"])
    while True:
        chosen, reach = minimax(points, [], seeds, places)
        if reach <= PARTITION_REACH_UM and len(chosen) >= least:
            break
        farthest = points[int(np.min(np.stack([distances(points, g) for g in chosen]), axis=0).argmax())]
        nearest = int(distances(points[named], farthest).argmin())
        labels.append([u for u in units if u is not None][nearest])
        seeds = chosen + [tuple(farthest)]
    groups = []
    for label, centre in zip(labels, chosen):
        index = sum(1 for g in groups if g[0] == label)
        groups.append((label, index, "partition", tuple(centre)))
        print(f"spares: {label} group {index} at {centre[0]:.0f} {centre[1]:.0f}")
    print(f"spares: farthest logic cell {reach:.0f} um from a group")
    return groups


def cluster(group, sizes):
    """Cells of a group in rows around its centre, a site apart"""
    region, index, mix, (x, y) = group
    cells = []
    rows = [[]]
    width = 0.0
    for kind, cell in MIXES[mix]:
        size = sizes[KIT + cell][0] + 0.46
        if width + size > CLUSTER_UM and rows[-1]:
            rows.append([])
            width = 0.0
        rows[-1].append((kind, cell, width))
        width += size
    bottom = y - len(rows) * ROW_UM / 2
    for row, members in enumerate(rows):
        for kind, cell, offset in members:
            clock = "clk"
            if kind == "ff_0" and region == "north":
                clock = "hclk"
            cells.append((f"spare_{region}_{index}_{kind}", KIT + cell, x - CLUSTER_UM / 2 + offset,
                          bottom + row * ROW_UM, clock if kind.startswith("ff_") else "-"))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True,
                        choices=[PARTITION, "kasama_gmt", f"{PARTITION}_l2", "kasama_gmt_l2"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="table of the spare cells, one a line")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, macros, fences = read_def(args.def_file, sizes)

    # Leave out the few cells that global placement left over a macro, which legalization moves off it
    points = centres(cells)
    over = np.zeros(len(cells), bool)
    for _, _, left, bottom, width, height in macros:
        over |= within(points, (left, bottom, left + width, bottom + height))
    if over.any():
        print(f"spares: {over.sum()} cells over a macro left out of the plan")
        cells = [cell for cell, out in zip(cells, over) if not out]
    # Groups stand clear of the macros' pins and of the fenced boxes, which leave no room for a later diode
    places = free_places(die, macros + fences)
    strips = strip_points(die, macros, fences, places, 10.0) if STRIP_POINTS else np.zeros((0, 2))
    if len(strips):
        print(f"spares: {len(strips)} candidate centres in strips that the grid misses")
        places = np.vstack([places, strips])
    if args.level.startswith(PARTITION):
        groups = partition_plan(die, cells, places)
    else:
        groups = top_plan(die, cells, macros, places)

    # Check the reach of the plan from every logic cell
    points = centres(cells)
    nearest = np.min(np.stack([distances(points, g[3]) for g in groups]), axis=0)
    worst = int(nearest.argmax())
    print(f"spares: {len(groups)} groups, farthest logic cell {cells[worst][0]} at {nearest[worst]:.1f} um")

    area = 0.0
    count = 0
    with open(args.out, "w") as table:
        table.write("# name master x_um y_um clock\n")
        for group in groups:
            for name, master, x, y, clock in cluster(group, sizes):
                table.write(f"{name} {master} {x:.3f} {y:.3f} {clock}\n")
                area += sizes[master][0] * sizes[master][1]
                count += 1
    print(f"spares: {count} cells of {area:.0f} um2 in {args.out}")


if __name__ == "__main__":
    main()
