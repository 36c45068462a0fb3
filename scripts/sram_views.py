#!/usr/bin/env python3
"""Run-time views of the SRAM macro"""

import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")

# Gate area given to every input pin of the abstract
ANTENNA_GATE_AREA = 0.06

# Slew limit of the address and mask pins in the run-time view, in ns
PIN_SLEW_LIMIT = 0.5


def liberty(source, target):
    # Replace the 0.04 ns slew limit of the address and mask pins, which no cell of the library meets, by the
    # view's own default limit of 0.5 ns, where its tables end, so that the layout's repairs put a strong
    # enough driver beside each macro. Sign-off reads the kit's view, and the pins are listed for it.
    text = open(source).read()
    kept, changed = [], 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"(\s*max_transition\s*:\s*)0\.04(\s*;.*)", line, re.S)
        if match:
            changed += 1
            line = f"{match.group(1)}{PIN_SLEW_LIMIT}{match.group(2)}"
        kept.append(line)
    open(target, "w").write("".join(kept))
    print(f"sram_views: {target}: {changed} pin slew limits set to {PIN_SLEW_LIMIT} ns")
    return changed


def lef(source, target):
    # Give each input pin a gate area, so that antenna repair protects the nets into the macro
    text = open(source).read()
    count = 0

    def add_area(match):
        nonlocal count
        count += 1
        return match.group(0) + f"      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n"

    text = re.sub(r"(?m)^(\s*)DIRECTION INPUT ;\n", add_area, text)
    open(target, "w").write(text)
    print(f"sram_views: {target}: gate area on {count} input pins")
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_views.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    changed = liberty(os.path.join(KIT, "lib", f"{MACRO}_TT_1p8V_25C.lib"), os.path.join(folder, f"{MACRO}.lib"))
    pins = lef(os.path.join(KIT, "lef", f"{MACRO}.lef"), os.path.join(folder, f"{MACRO}.lef"))
    if changed == 0 or pins == 0:
        sys.exit("sram_views: the kit's views did not have the expected form")


if __name__ == "__main__":
    main()
