#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import collections
import re
import struct
import zlib

import numpy as np

# Preferred direction and track pitch (um) of the routing layers of sky130hd
LAYERS = {
    "met1": ("H", 0.34),
    "met2": ("V", 0.46),
    "met3": ("H", 0.68),
    "met4": ("V", 0.92),
    "met5": ("H", 3.40),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    macros = []
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(value) / units for value in match.groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, master, x, y, orientation in pattern.findall(components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        macros.append((name, master, left, bottom, left + width, bottom + height))
    return die, units, macros


def read_adjustments(log_path):
    adjustments = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"groute: (met\d) adjustment ([\d.]+)", line)
            if match:
                adjustments[match.group(1)] = float(match.group(2))
    return adjustments


def read_guides(path, units):
    nets = []
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                nets[-1].append([float(value) / units for value in words[:4]] + [words[4]])
            elif len(words) == 1 and words[0] not in "()":
                nets.append([])
    return nets


def read_report(path):
    cells = []
    direction = None
    comment = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                direction = "H" if "Horizontal" in line else "V"
            elif "comment:" in line:
                comment = re.search(r"capacity:(\d+) usage:(\d+)", line)
            elif "bbox" in line and comment:
                box = [float(value) for value in re.findall(r"-?\d+\.\d+", line)[:4]]
                cells.append((direction, box, int(comment.group(1)), int(comment.group(2))))
                comment = None
    return cells


def colour(ratio):
    # Blue to green to yellow up to full, then red to magenta up to three times full
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 150, 60)), (0.85, (230, 220, 40)),
             (1.0, (240, 120, 20)), (1.5, (220, 20, 20)), (3.0, (230, 40, 230))]
    ratio = np.clip(ratio, 0.0, 3.0)
    result = np.zeros(ratio.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio <= high)
        share = ((ratio - low) / (high - low))[..., None]
        result[inside] = (np.array(low_colour) + share * (np.array(high_colour) - np.array(low_colour)))[inside]
    return result.astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--log", required=True, help="log of the global-route stage, for the layer adjustments")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", help="text file for the hot spots")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, units, macros = read_def(args.def_file, sizes)
    print(f"congestion_map: die {die[2]:.1f} by {die[3]:.1f} um, {len(macros)} macros", flush=True)
    nets = read_guides(args.guide, units)
    adjustments = read_adjustments(args.log)
    print(f"congestion_map: guides of {len(nets)} nets, adjustments {adjustments}", flush=True)

    # Take the gcell size from the guides' most common box width
    widths = collections.Counter(round(box[2] - box[0], 3) for net in nets[:2000] for box in net)
    gcell = min(width for width, _ in widths.most_common(3))
    columns = int(np.ceil((die[2] - die[0]) / gcell))
    rows = int(np.ceil((die[3] - die[1]) / gcell))

    # Mark the gcells that a macro covers whole, where met1 to met4 are closed
    covered = np.zeros((rows, columns), dtype=bool)
    for _, _, left, bottom, right, top in macros:
        covered[int(np.ceil(bottom / gcell)):int(top / gcell), int(np.ceil(left / gcell)):int(right / gcell)] = True

    # Count each net once in every gcell that its guides run through along a layer, leaving out the pin
    # access on closed layers inside a macro
    demand = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    for net in nets:
        used = {}
        for left, bottom, right, top, layer in net:
            direction = LAYERS[layer][0]
            first_column, last_column = int(left / gcell), int(round(right / gcell)) - 1
            first_row, last_row = int(bottom / gcell), int(round(top / gcell)) - 1
            if direction == "H" and last_column > first_column:
                cells = used.setdefault(layer, set())
                cells.update((row, column) for row in range(first_row, last_row + 1)
                             for column in range(first_column, last_column + 1))
            elif direction == "V" and last_row > first_row:
                cells = used.setdefault(layer, set())
                cells.update((row, column) for row in range(first_row, last_row + 1)
                             for column in range(first_column, last_column + 1))
        for layer, cells in used.items():
            if cells:
                index = np.array(list(cells))
                demand[layer][index[:, 0], index[:, 1]] += 1

    # Estimate capacity from the tracks, and add up the layers of each direction
    capacity = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    usage = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    for layer, (direction, pitch) in LAYERS.items():
        tracks = np.floor(gcell / pitch) * (1.0 - adjustments.get(layer, 0.0))
        layer_capacity = np.full((rows, columns), tracks)
        layer_demand = demand[layer].copy()
        if layer != "met5":
            layer_capacity[covered] = 0.0
            layer_demand[covered] = 0.0
        capacity[direction] += layer_capacity
        usage[direction] += layer_demand
    ratio = np.maximum(usage["H"] / np.maximum(capacity["H"], 1.0), usage["V"] / np.maximum(capacity["V"], 1.0))

    # Take the router's own capacity and usage where it reports a crowded gcell
    reported = read_report(args.report)
    exact = {}
    for direction, box, cap, usage in reported:
        key = (int((box[1] + box[3]) / 2 / gcell), int((box[0] + box[2]) / 2 / gcell))
        if 0 <= key[0] < rows and 0 <= key[1] < columns:
            exact[key] = max(exact.get(key, 0.0), usage / max(cap, 1))
    for (row, column), value in exact.items():
        ratio[row, column] = value
    print(f"congestion_map: {len(reported)} crowded gcell edges in the report", flush=True)

    # Draw the map with north up, macros outlined in white
    pixels = colour(np.repeat(np.repeat(ratio[::-1], args.scale, axis=0), args.scale, axis=1))
    height = pixels.shape[0]
    for _, _, left, bottom, right, top in macros:
        x0, x1 = int(left / gcell * args.scale), min(int(right / gcell * args.scale), pixels.shape[1] - 1)
        y0, y1 = height - 1 - min(int(top / gcell * args.scale), height - 1), height - 1 - int(bottom / gcell * args.scale)
        pixels[y0:y1 + 1, x0] = pixels[y0:y1 + 1, x1] = 255
        pixels[y0, x0:x1 + 1] = pixels[y1, x0:x1 + 1] = 255

    # Add a scale bar on the right, from 0 at the bottom to three times the capacity at the top
    bar = np.linspace(3.0, 0.0, height)[:, None] * np.ones((1, 24))
    strip = colour(bar)
    for mark in (1.0, 2.0):
        strip[int(height * (1 - mark / 3.0)), :] = 255
    pixels = np.concatenate([pixels, np.full((height, 8, 3), 255, dtype=np.uint8), strip], axis=1)
    write_png(args.png, np.ascontiguousarray(pixels))
    print(f"congestion_map: wrote {args.png}, {pixels.shape[1]} by {height} pixels", flush=True)

    # List the worst places, grouped in squares of four gcells
    over = ratio > 1.0
    lines = [f"gcell {gcell:.2f} um, {columns} by {rows}",
             f"gcells over capacity: {int(over.sum())} of {rows * columns} ({100.0 * over.sum() / ratio.size:.1f}%)",
             f"peak: {100.0 * ratio.max():.0f}%"]
    squares = collections.defaultdict(float)
    for row, column in zip(*np.nonzero(over)):
        squares[(row // 4, column // 4)] = max(squares[(row // 4, column // 4)], ratio[row, column])
    for (row, column), value in sorted(squares.items(), key=lambda item: -item[1])[:15]:
        lines.append(f"hot spot at ({(column * 4 + 2) * gcell:.0f}, {(row * 4 + 2) * gcell:.0f}) um: {100.0 * value:.0f}%")
    for line in lines:
        print(f"congestion_map: {line}")
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
