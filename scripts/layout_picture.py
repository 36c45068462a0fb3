#!/usr/bin/env python3
"""Layout picture of a placed or routed level"""

import argparse
import collections
import fnmatch
import os
import re
import struct
import sys
import zlib

import numpy as np

import klayout.db as db
import klayout.lay as lay

# make pictures-top and make pictures-part generate the committed pictures in runs/pictures with this script.

# Fill, decap, tap and diode cells carry no logic and stay out of the picture
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")

UNIT_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f,
               0x8cd17d, 0xd37295, 0xa0cbe8, 0xbab0ac, 0x499894]
PIN_COLORS = [0x1f4e79, 0x8b2c0c, 0x2d6a1f, 0x7a1d5e, 0x6b5a00, 0x0b6e6e]
OTHER_COLOR = 0xd0d0d0
CLOCK_COLOR = 0x303030
MARK_COLORS = [0xff00ff, 0x00e5ff, 0xffff00]
BLACK = 0x000000
GREY = 0x808080

# Pixel sizes of the view's fixed text font
CHAR_WIDTH = 8
CHAR_HEIGHT = 12

# Rows of pin labels above and below the die, and the margin they need
LABEL_ROWS = 3
EDGE_MARGIN = 6 + 3 + LABEL_ROWS * (CHAR_HEIGHT + 1) + 6


def progress(message):
    print(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}", flush=True)


# LEF macros: size, class and pin shapes
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin_name = words[1]
                    pin = master["pins"].setdefault(pin_name, {"direction": "", "rects": []})
                elif words[0] == "OBS":
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[-4:]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = None
    return masters


# Place a point of a master (x, y in its own frame) by a DEF orientation
def orient_point(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def placed_size(size, orientation):
    return (size[1], size[0]) if orientation in ("E", "W", "FE", "FW") else size


# Points of a routed wire, with '*' for the previous coordinate; vias, patches and tapers draw nothing here
def wire_segments(words, start):
    segments = []
    previous = None
    jump = False
    index = start
    while index < len(words):
        word = words[index]
        if word in ("+", "NEW", ";"):
            break
        if word == "(":
            end = words.index(")", index)
            x = previous[0] if words[index + 1] == "*" else float(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else float(words[index + 2])
            if previous is not None and not jump and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            jump = False
            index = end + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            jump = True
            index += 1
        elif word in ("STYLE", "MASK", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return segments


# DEF of a level: outline, components, pins and nets, with the wires of clock nets if asked
def read_def(path, clock_wires=False):
    design = {"name": "", "units": 1000.0, "die": None, "components": [], "pins": [], "nets": {}, "wires": {}}
    section = None
    statement = []
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    progress(f"reading {section.lower()}")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    net = {"terms": [], "use": "", "open": True}
                    design["nets"][words[1]] = net
                    name = words[1]
                    words = words[2:]
                for index, word in enumerate(words):
                    if word == "+":
                        net["open"] = False
                        break
                    if net["open"] and word == "(" and index + 2 < len(words):
                        net["terms"].append((words[index + 1], words[index + 2]))
                if "USE" in words:
                    net["use"] = words[words.index("USE") + 1]
                if clock_wires and net["use"] == "CLOCK":
                    for index, word in enumerate(words):
                        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                            segments = wire_segments(words, index + 2)
                            design["wires"].setdefault(name, []).extend((words[index + 1], *segment) for segment in segments)
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(design, statement)
            elif section == "PINS":
                add_pin(design, statement)
            statement = []

    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    for component in design["components"]:
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"]:
        pin["box"] = tuple(value / scale for value in pin["box"])
    for name in design["wires"]:
        design["wires"][name] = [(layer, (a[0] / scale, a[1] / scale), (b[0] / scale, b[1] / scale))
                                 for layer, a, b in design["wires"][name]]
    return design


def add_component(design, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            design["components"].append({"name": words[1], "master": words[2], "x": float(words[index + 2]),
                                         "y": float(words[index + 3]), "orientation": words[index + 5]})
            return


def add_pin(design, words):
    pin = {"name": words[1], "use": "SIGNAL", "box": None}
    rect = None
    place = None
    orientation = "N"
    for index, word in enumerate(words):
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and rect is None:
            numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            rect = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER") and place is None:
            place = (float(words[index + 2]), float(words[index + 3]))
            orientation = words[index + 5]
    if rect is None or place is None:
        return
    corners = [orient_point(x, y, 0, 0, orientation) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [place[0] + x for x, _ in corners]
    ys = [place[1] + y for _, y in corners]
    pin["box"] = (min(xs), min(ys), max(xs), max(ys))
    design["pins"].append(pin)


def component_box(component, masters):
    width, height = placed_size(masters[component["master"]]["size"], component["orientation"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_macro(master, masters):
    return masters.get(master, {}).get("class") == "BLOCK"


# Unit of an instance from its name
# Tool-made cells (buffers, repair and unnamed gates) have no unit in their name and are left to assign_by_nets.
def unit_of(name, design_name, macro_names, clock_cells, groups):
    first = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    # A tie cell made for a macro's pin takes the macro's name and a number, such as u_part0_10119
    if "." not in name and "/" not in name:
        first = re.sub(r"_\d+$", "", first)
    for label, pattern in groups:
        if fnmatch.fnmatchcase(first, pattern):
            return label
    if first in macro_names:
        return None
    if name in clock_cells and not first.startswith(("u_", "g_")):
        return "clock tree"
    if first.startswith(("u_", "g_")):
        return first
    if "$" in name:
        return f"{design_name} registers"
    return None


# Give each unnamed cell the commonest unit among the cells it shares a net with, a ring at a time
# Clock nets and nets of high fanout would spread one unit over the die, so they are left out.
def assign_by_nets(units, design, max_fanout):
    neighbours = collections.defaultdict(list)
    for net in design["nets"].values():
        cells = [inst for inst, _ in net["terms"] if inst in units]
        if net["use"] in ("CLOCK", "POWER", "GROUND") or not 2 <= len(cells) <= max_fanout:
            continue
        for inst in cells:
            neighbours[inst].extend(cells)
    rounds = 0
    while True:
        changes = {}
        for inst, unit in units.items():
            if unit is not None:
                continue
            counts = collections.Counter(units[other] for other in neighbours[inst] if units[other] is not None)
            if counts:
                changes[inst] = counts.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)
        rounds += 1
    return rounds


class Picture:
    """A drawing in microns, rendered by KLayout's layout view"""

    def __init__(self, extent, width, margins):
        left, right, bottom, top = margins
        self.scale = (width - left - right) / (extent[2] - extent[0])
        self.width = width
        self.height = int(round((extent[3] - extent[1]) * self.scale + bottom + top))
        self.box = db.DBox(extent[0] - left / self.scale, extent[1] - bottom / self.scale,
                           extent[2] + right / self.scale, extent[3] + top / self.scale)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []
        self.covers = {}

    def pixels(self, count):
        return count / self.scale

    def layer(self, fill, frame, line=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame, line))
        return index

    def rectangle(self, layer, box):
        self.cell.shapes(layer).insert(db.DBox(*box))

    def region(self, layer, region):
        self.cell.shapes(layer).insert(region)

    def line(self, layer, points):
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0))

    # The view marks a text's origin with a dot, so every text starts at its left end and the dot is covered
    def text(self, layer, string, x, y, horizontal="left", under=0xffffff):
        width = self.pixels(len(string) * CHAR_WIDTH)
        x -= {"left": 0.0, "center": width / 2 + self.pixels(2), "right": width + self.pixels(2)}[horizontal]
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.valign = db.Text.VAlignCenter
        self.cell.shapes(layer).insert(label)
        dot = (x - self.pixels(1.5), y - self.pixels(1.5), x + self.pixels(1), y + self.pixels(1.5))
        self.covers.setdefault(under, []).append(dot)

    def save(self, path, note):
        for color, boxes in self.covers.items():
            layer = self.layer(color, color)
            for box in boxes:
                self.rectangle(layer, box)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "auto")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for number, fill, frame, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, self.width, self.height, 0, 0, 0, self.box, False)
        add_png_comment(path, note)
        progress(f"wrote {path}, {self.width} by {self.height} pixels")


# Record the generator in a text chunk of the PNG, after its header
def add_png_comment(path, note):
    with open(path, "rb") as stream:
        data = stream.read()
    body = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


# Bus of a pin: calo_data[5] and calo_valid join the group calo, mu2_data[0] the group mu2
def pin_group(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    return bus.split("_")[0] if "_" in bus else bus


def pin_edge(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# Ticks outside the die edge for every signal pin, coloured and labelled by bus group
def draw_pins(picture, design, tick_pixels=6):
    die = design["die"]
    groups = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups[pin_group(pin["name"])].append(pin)
    tick = picture.pixels(tick_pixels)
    thickness = picture.pixels(1)
    labels = []
    for number, group in enumerate(sorted(groups, key=lambda key: -len(groups[key]))):
        color = PIN_COLORS[number % len(PIN_COLORS)]
        layer = picture.layer(color, color)
        edges = collections.Counter()
        for pin in groups[group]:
            box = pin["box"]
            edge = pin_edge(box, die)
            edges[edge] += 1
            middle_x = (box[0] + box[2]) / 2
            middle_y = (box[1] + box[3]) / 2
            half = max((box[3] - box[1]) if edge in ("east", "west") else (box[2] - box[0]), thickness) / 2
            if edge == "east":
                picture.rectangle(layer, (die[2], middle_y - half, die[2] + tick, middle_y + half))
            elif edge == "west":
                picture.rectangle(layer, (die[0] - tick, middle_y - half, die[0], middle_y + half))
            elif edge == "north":
                picture.rectangle(layer, (middle_x - half, die[3], middle_x + half, die[3] + tick))
            else:
                picture.rectangle(layer, (middle_x - half, die[1] - tick, middle_x + half, die[1]))
        buses = {re.sub(r"\[\d+\]$", "", pin["name"]) for pin in groups[group]}
        name = next(iter(buses)) if len(buses) == 1 else f"{group}_*"
        for edge in edges:
            along = [(pin["box"][1] + pin["box"][3]) / 2 if edge in ("east", "west") else (pin["box"][0] + pin["box"][2]) / 2
                     for pin in groups[group] if pin_edge(pin["box"], die) == edge]
            labels.append((edge, (min(along) + max(along)) / 2, name, layer, len(along)))
    place_pin_labels(picture, die, labels, tick)


# Labels of the pin groups beside their edge
# Labels at the east and west edges move apart along the edge. At the north and south edges the larger groups
# keep their place and a label that would overlap goes to a row further out.
def place_pin_labels(picture, die, labels, tick):
    gap = tick + picture.pixels(3)
    row_height = picture.pixels(CHAR_HEIGHT + 1)
    for edge in ("east", "west"):
        row = sorted((label for label in labels if label[0] == edge), key=lambda label: label[1])
        centres = spread([label[1] for label in row], [row_height] * len(row), (die[1], die[3]))
        for (_, _, name, layer, _), centre in zip(row, centres):
            if edge == "east":
                picture.text(layer, name, die[2] + gap, centre, "left")
            else:
                picture.text(layer, name, die[0] - gap, centre, "right")
    for edge in ("north", "south"):
        rows = [[] for _ in range(LABEL_ROWS)]
        for _, centre, name, layer, _ in sorted((label for label in labels if label[0] == edge), key=lambda label: -label[4]):
            half = picture.pixels(len(name) * CHAR_WIDTH / 2 + 6)
            centre = min(max(centre, die[0] - gap + half), die[2] + gap - half)
            places = [free_place(taken, centre, half) for taken in rows]
            number = min(range(LABEL_ROWS), key=lambda row: (abs(places[row] - centre), row))
            rows[number].append((places[number] - half, places[number] + half))
            offset = gap + picture.pixels(CHAR_HEIGHT / 2 + 1) + number * row_height
            if edge == "north":
                picture.text(layer, name, places[number], die[3] + offset, "center")
            else:
                picture.text(layer, name, places[number], die[1] - offset, "center")


# Nearest place at or after a centre where a label of half width half overlaps none taken in its row
# A label moves only while its place changes, because rounding can leave it a hair inside the one it moved past.
def free_place(taken, centre, half):
    moved = True
    while moved:
        moved = False
        for low, high in taken:
            if centre + half > low and centre - half < high and high + half > centre:
                centre = high + half
                moved = True
    return centre


def spread(centres, sizes, limits):
    placed = []
    for centre, size in zip(centres, sizes):
        centre = max(centre, limits[0] + size / 2)
        if placed and centre - size / 2 < placed[-1][0] + placed[-1][1] / 2:
            centre = placed[-1][0] + placed[-1][1] / 2 + size / 2
        placed.append((centre, size))
    for index in range(len(placed) - 1, -1, -1):
        centre, size = placed[index]
        high = limits[1] if index == len(placed) - 1 else placed[index + 1][0] - placed[index + 1][1] / 2
        placed[index] = (min(centre, high - size / 2), size)
    return [centre for centre, _ in placed]


# Legend rows under the drawing: a swatch and a name for each entry
def legend_height(entries, width, left):
    columns = max(1, (width - left) // legend_column(entries))
    return ((len(entries) + columns - 1) // columns + 1) * (CHAR_HEIGHT + 8) + 12


def legend_column(entries):
    return max(len(name) for name, _, _ in entries) * CHAR_WIDTH + 32


def draw_legend(picture, entries, left_x, top_y, note):
    column = legend_column(entries)
    columns = max(1, int((picture.box.right - left_x) * picture.scale) // column)
    text_layer = picture.layer(BLACK, BLACK)
    swatch = picture.pixels(12)
    for index, (name, fill, frame) in enumerate(entries):
        x = left_x + picture.pixels((index % columns) * column)
        y = top_y - picture.pixels((index // columns) * (CHAR_HEIGHT + 8) + 10)
        picture.rectangle(picture.layer(fill, frame), (x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(text_layer, name, x + swatch + picture.pixels(6), y, "left")
    rows = (len(entries) + columns - 1) // columns
    picture.text(text_layer, note, left_x, top_y - picture.pixels(rows * (CHAR_HEIGHT + 8) + 10), "left")


# Group of a marked instance, its name up to the first number: spare_south_3 for spare_south_3_buf4_1
def mark_group(name):
    match = re.match(r".*?_\d+(?=_|$)", name)
    return match.group(0) if match else name


# Filled square over each group, a few pixels larger than the group, on a white rim that parts it from the shading
def draw_marks(picture, groups, color, masters, margin_pixels=3, least_pixels=10):
    rim = picture.layer(0xffffff, 0xffffff)
    mark = picture.layer(color, BLACK)
    for members in groups.values():
        boxes = [component_box(member, masters) for member in members]
        low_x = min(box[0] for box in boxes)
        low_y = min(box[1] for box in boxes)
        high_x = max(box[2] for box in boxes)
        high_y = max(box[3] for box in boxes)
        middle_x = (low_x + high_x) / 2
        middle_y = (low_y + high_y) / 2
        half = max(max(high_x - low_x, high_y - low_y) / 2 + picture.pixels(margin_pixels), picture.pixels(least_pixels / 2))
        outer = half + picture.pixels(1)
        picture.rectangle(rim, (middle_x - outer, middle_y - outer, middle_x + outer, middle_y + outer))
        picture.rectangle(mark, (middle_x - half, middle_y - half, middle_x + half, middle_y + half))


def macro_prefix(name):
    return re.sub(r"\d+$", "", re.split(r"[./]", name)[0]) + "*"


def macro_kind(master):
    return "SRAM" if "sram" in master.lower() else master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF with the sizes of the cells and macros, once a file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN",
                        help="units whose first name matches PATTERN, shown as one, such as 'reset stages=u_*reset*'")
    parser.add_argument("--mark", action="append", default=[], metavar="LABEL=PATTERN",
                        help="instances matching PATTERN, left out of the shading and marked by group, "
                             "such as 'spare cell groups=spare_*'")
    parser.add_argument("--bin", type=float, default=0.0, help="shading grid in um, by default 4 pixels and at least 5 um")
    parser.add_argument("--min-fill", type=float, default=0.08, help="cell area share below which a grid square stays blank")
    parser.add_argument("--close", type=float, default=1.0, help="gaps in grid squares that a unit's shading closes")
    parser.add_argument("--max-fanout", type=int, default=24)
    args = parser.parse_args()
    groups = [tuple(item.split("=", 1)) for item in args.group]
    marks = [tuple(item.split("=", 1)) for item in args.mark]

    masters = read_lef(args.lef)
    progress(f"reading {args.def_file}")
    design = read_def(args.def_file)
    die = design["die"]

    # Sort the instances into macros, marked groups, cells of a unit and physical cells
    macros = []
    cells = []
    marked = {label: collections.defaultdict(list) for label, _ in marks}
    for component in design["components"]:
        master = component["master"]
        if master not in masters:
            raise SystemExit(f"layout_picture: no LEF for {master} of {component['name']}")
        label = next((label for label, pattern in marks if fnmatch.fnmatchcase(component["name"], pattern)), None)
        if is_macro(master, masters):
            macros.append(component)
        elif label is not None:
            marked[label][mark_group(component["name"])].append(component)
        elif not PHYSICAL.search(master):
            cells.append(component)
    for label, pattern in marks:
        if not marked[label]:
            raise SystemExit(f"layout_picture: no instance matches {pattern} for {label}")
        progress(f"{label}: {len(marked[label])} groups of {sum(map(len, marked[label].values()))} cells")
    macro_names = {re.split(r"[./]", macro["name"])[0] for macro in macros}

    # Buffers and inverters of a clock tree have both their pins on clock nets
    clock_pins = collections.Counter(inst for net in design["nets"].values() if net["use"] == "CLOCK"
                                     for inst, _ in net["terms"])
    clock_cells = {inst for inst, count in clock_pins.items() if count >= 2}
    units = {cell["name"]: unit_of(cell["name"], design["name"], macro_names, clock_cells, groups) for cell in cells}
    named = sum(unit is not None for unit in units.values())
    rounds = assign_by_nets(units, design, args.max_fanout)
    progress(f"{len(cells)} cells, {named} named by unit, "
             f"{sum(unit is not None for unit in units.values()) - named} more by their nets in {rounds} rounds")

    # Units by cell count, the clock tree and unassigned cells last
    counts = collections.Counter(unit or "other cells" for unit in units.values())
    order = sorted((unit for unit in counts if unit not in ("clock tree", "other cells")), key=lambda unit: -counts[unit])
    order += [unit for unit in ("clock tree", "other cells") if unit in counts]
    for unit in order:
        progress(f"{unit:28s} {counts[unit]:7d} cells")
    colors = {unit: UNIT_COLORS[index % len(UNIT_COLORS)] for index, unit in enumerate(order)}
    colors["clock tree"] = CLOCK_COLOR
    colors["other cells"] = OTHER_COLOR

    # Macro kinds by instance prefix, such as u_bank* for the SRAMs
    kinds = {}
    for macro in macros:
        kinds.setdefault(macro_prefix(macro["name"]), macro_kind(macro["master"]))
    macro_colors = {prefix: (0xeeeeee, 0x404040) if kind == "SRAM" else (0xdde6f0, 0x1f3f66)
                    for prefix, kind in kinds.items()}

    # Canvas with room for the pin labels at the sides and the legend below
    side = max((len(name) for name in [pin_group(pin["name"]) + "_*" for pin in design["pins"]]), default=4) * CHAR_WIDTH + 16
    entries = [(unit, colors[unit], colors[unit]) for unit in order]
    entries += [(f"{prefix}, {kinds[prefix]}", *macro_colors[prefix]) for prefix in kinds]
    mark_colors = {label: MARK_COLORS[index % len(MARK_COLORS)] for index, (label, _) in enumerate(marks)}
    entries += [(f"{label} ({len(marked[label])})", mark_colors[label], BLACK) for label, _ in marks]
    bottom = EDGE_MARGIN + legend_height(entries, args.width, 8)
    picture = Picture(die, args.width, (side, side, bottom, EDGE_MARGIN))

    # Shade each grid square by the unit with the most cell area in it
    step = args.bin or max(picture.pixels(4), 5.0)
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    area = np.zeros((len(order), rows, columns))
    index_of = {unit: index for index, unit in enumerate(order)}
    for cell in cells:
        box = component_box(cell, masters)
        column = min(int(((box[0] + box[2]) / 2 - die[0]) / step), columns - 1)
        row = min(int(((box[1] + box[3]) / 2 - die[1]) / step), rows - 1)
        area[index_of[units[cell["name"]] or "other cells"], row, column] += (box[2] - box[0]) * (box[3] - box[1])
    share = area.sum(axis=0) / (step * step)
    winner = area.argmax(axis=0)
    outline = picture.layer(0xffffff, GREY)
    picture.rectangle(outline, die)
    for index, unit in enumerate(order):
        region = db.Region()
        for row, column in zip(*np.nonzero((winner == index) & (share >= args.min_fill))):
            left = die[0] + column * step
            bottom_y = die[1] + row * step
            region.insert(db.DBox(left, bottom_y, left + step, bottom_y + step).to_itype(picture.layout.dbu))
        region.merge()
        if args.close:
            grow = int(round(args.close * step / picture.layout.dbu))
            region = region.sized(grow).sized(-grow)
        picture.region(picture.layer(colors[unit], colors[unit]), region)

    # Macros, outlined and named once each
    labels = []
    for prefix in kinds:
        fill, frame = macro_colors[prefix]
        layer = picture.layer(fill, frame, line=2)
        for macro in macros:
            if macro_prefix(macro["name"]) != prefix:
                continue
            box = component_box(macro, masters)
            picture.rectangle(layer, box)
            labels.append((re.split(r"[./]", macro["name"])[0], box, fill))
    label_layer = picture.layer(BLACK, BLACK)
    for name, box, fill in labels:
        picture.text(label_layer, name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "center", under=fill)

    # Mark the groups over the shading and the macros
    for label, _ in marks:
        draw_marks(picture, marked[label], mark_colors[label], masters, max(2, args.width // 270), max(6, args.width // 80))

    draw_pins(picture, design)
    draw_legend(picture, entries, die[0] - picture.pixels(side - 8), die[1] - picture.pixels(EDGE_MARGIN),
                "Unnamed gates and buffers take the unit of their nets.")
    picture.save(args.png, f"Generated by scripts/layout_picture.py from {design['name']}'s DEF")


if __name__ == "__main__":
    main()
