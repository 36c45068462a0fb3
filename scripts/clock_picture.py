#!/usr/bin/env python3
"""Clock tree picture of a routed level"""

import argparse
import fnmatch
import re

from layout_picture import (BLACK, CHAR_HEIGHT, CHAR_WIDTH, GREY, Picture, component_box, draw_legend, is_macro,
                            legend_height, orient_point, progress, read_def, read_lef)

# make pictures-top generates the committed picture runs/pictures/top_clock.png with this script.

# Colours and line widths in pixels: the tree to the taps, then the leaf trees, of each clock in turn
TAP_TREE_STYLES = [(0xd62728, 3), (0x9467bd, 3)]
LEAF_TREE_STYLES = [(0x6baed6, 1), (0x2ca02c, 1), (0x8c564b, 1)]
MACRO_FILL = 0xf4f4f4
BUFFER_COLOR = 0x202020
TAP_BUFFER_COLOR = 0x7f0000


def pin_centre(component, pin_name, masters):
    master = masters[component["master"]]
    rects = master["pins"].get(pin_name, {}).get("rects")
    width, height = master["size"]
    if not rects:
        return (component["x"] + width / 2, component["y"] + height / 2)
    x = (rects[0][0] + rects[0][2]) / 2
    y = (rects[0][1] + rects[0][3]) / 2
    x, y = orient_point(x, y, width, height, component["orientation"])
    return (component["x"] + x, component["y"] + y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF with the sizes and pins of the cells and macros, once a file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--tap", action="append", default=[], metavar="PATTERN",
                        help="macro clock pins that the main tree ends at, such as 'u_part*/clk'")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    progress(f"reading {args.def_file}")
    design = read_def(args.def_file, clock_wires=True)
    die = design["die"]
    components = {component["name"]: component for component in design["components"]}

    # Driver and loads of each clock net
    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "")

    drivers = {}
    loads = {}
    for name, net in design["nets"].items():
        if net["use"] != "CLOCK":
            continue
        loads[name] = []
        for inst, pin in net["terms"]:
            if inst == "PIN":
                drivers[name] = ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    output_net = {drivers[name][0]: name for name in drivers if drivers[name][0] != "PIN"}
    children = {name: [output_net[inst] for inst, _ in loads[name] if inst in output_net] for name in loads}
    roots = sorted((name for name in loads if drivers.get(name, ("", ""))[0] == "PIN"),
                   key=lambda name: -len(design["wires"].get(name, [])))
    progress(f"{len(loads)} clock nets, roots {' '.join(roots)}")

    # Split each tree into the nets that lead to a tap and the leaf trees
    taps = [(inst, pin) for name in loads for inst, pin in loads[name]
            if any(fnmatch.fnmatchcase(f"{inst}/{pin}", pattern) for pattern in args.tap)]
    tap_nets = {name for name in loads for inst, pin in loads[name] if (inst, pin) in taps}
    leads_to_tap = {}

    def reaches(name):
        if name not in leads_to_tap:
            leads_to_tap[name] = name in tap_nets or any(reaches(child) for child in children[name])
        return leads_to_tap[name]

    trees = []
    for root in roots:
        members = []
        pending = [root]
        while pending:
            name = pending.pop()
            if name in members:
                continue
            members.append(name)
            pending.extend(children[name])
        trunk = [name for name in members if reaches(name)]
        leaves = [name for name in members if name not in trunk]
        buffers = [drivers[name][0] for name in leaves if drivers[name][0] != "PIN"]
        tap_buffers = [drivers[name][0] for name in trunk if drivers[name][0] != "PIN"]
        trees.append((root, trunk, leaves, buffers, tap_buffers))
        progress(f"{root}: {len(trunk)} nets to the taps, {len(leaves)} in leaf trees, {len(tap_buffers) + len(buffers)} buffers and gates")
    if args.tap and not taps:
        raise SystemExit(f"clock_picture: no clock pin matches {' '.join(args.tap)}")

    # Legend entries, which also set the canvas size
    entries = []
    styles = []
    tap_label = ", ".join(args.tap)
    for number, (root, trunk, leaves, _, _) in enumerate(trees):
        if trunk:
            color, width = TAP_TREE_STYLES[number % len(TAP_TREE_STYLES)]
            entries.append((f"{root}, from the port to {tap_label}", color, color))
            styles.append((trunk, color, width))
        if leaves:
            color, width = LEAF_TREE_STYLES[number % len(LEAF_TREE_STYLES)]
            entries.append((f"{root}, leaf trees" if trunk else f"{root} tree", color, color))
            styles.append((leaves, color, width))
    if taps:
        entries.append((f"buffers on the way to {tap_label}", TAP_BUFFER_COLOR, TAP_BUFFER_COLOR))
    entries.append(("buffers and gates of the leaf trees", BUFFER_COLOR, BUFFER_COLOR))
    entries.append(("macros", MACRO_FILL, GREY))
    side = 16 + CHAR_WIDTH * max([len(root) for root in roots] + [4])
    picture = Picture(die, args.width, (side, side, 30 + legend_height(entries, args.width, side), 30))

    # Die and macros as a faint background
    picture.rectangle(picture.layer(0xffffff, GREY), die)
    macro_layer = picture.layer(MACRO_FILL, 0xa0a0a0)
    macros = [component for component in design["components"]
              if component["master"] in masters and is_macro(component["master"], masters)]
    for macro in macros:
        picture.rectangle(macro_layer, component_box(macro, masters))

    # Routed wires of the clock nets, the leaf trees under the trees to the taps
    for members, color, width in sorted(styles, key=lambda style: style[2]):
        layer = picture.layer(color, color, line=width)
        for name in members:
            for _, start, end in design["wires"].get(name, []):
                picture.line(layer, [start, end])

    # Buffers and clock gates of every tree
    for index, color, pixels in ((3, BUFFER_COLOR, 1.5), (4, TAP_BUFFER_COLOR, 3.5)):
        layer = picture.layer(color, color)
        half = picture.pixels(pixels)
        for tree in trees:
            for inst in tree[index]:
                box = component_box(components[inst], masters)
                x = (box[0] + box[2]) / 2
                y = (box[1] + box[3]) / 2
                picture.rectangle(layer, (x - half, y - half, x + half, y + half))

    # Macro names, tap pins and clock ports
    label_layer = picture.layer(0x606060, 0x606060)
    for macro in macros:
        box = component_box(macro, masters)
        name = re.split(r"[./]", macro["name"])[0]
        picture.text(label_layer, name, (box[0] + box[2]) / 2, box[1] + picture.pixels(10), "center", under=MACRO_FILL)
    tap_layer = picture.layer(0xffffff, BLACK, line=2)
    tap_text = picture.layer(BLACK, BLACK)
    size = picture.pixels(5)
    for inst, pin in taps:
        x, y = pin_centre(components[inst], pin, masters)
        picture.rectangle(tap_layer, (x - size, y - size, x + size, y + size))
        under = MACRO_FILL if any(macro["name"] == inst for macro in macros) else 0xffffff
        picture.text(tap_text, f"{inst}/{pin}", x, y - size - picture.pixels(10), "center", under=under)
    for root in roots:
        pin = next(pin for pin in design["pins"] if pin["name"] == root)
        box = pin["box"]
        x = min(max((box[0] + box[2]) / 2, die[0]), die[2])
        y = min(max((box[1] + box[3]) / 2, die[1]), die[3])
        picture.rectangle(tap_layer, (x - size, y - size, x + size, y + size))
        if y <= die[1] + size:
            picture.text(tap_text, root, x, die[1] - picture.pixels(CHAR_HEIGHT), "center")
        elif y >= die[3] - size:
            picture.text(tap_text, root, x, die[3] + picture.pixels(CHAR_HEIGHT), "center")
        elif x <= die[0] + size:
            picture.text(tap_text, root, die[0] - picture.pixels(8), y, "right")
        else:
            picture.text(tap_text, root, die[2] + picture.pixels(8), y, "left")

    draw_legend(picture, entries, die[0] - picture.pixels(side - 8), die[1] - picture.pixels(30),
                "Wires are the routed shapes of the clock nets on every layer.")
    picture.save(args.png, f"Generated by scripts/clock_picture.py from {design['name']}'s DEF")


if __name__ == "__main__":
    main()
