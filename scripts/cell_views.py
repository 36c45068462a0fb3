#!/usr/bin/env python3
"""Run-time view of the standard cells"""

import os
import re
import sys

LIBRARY = "sky130_fd_sc_hd"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", LIBRARY)
DIODE = f"{LIBRARY}__diode_2"


def without_diode_gate(text):
    # The kit's LEF gives the diode's pin a gate area, though it is diffusion alone. Every diode then counts
    # as a gate and dilutes the antenna ratio of its net, so that repair passes nets that sign-off fails.
    macro = re.search(rf"(?ms)^MACRO {DIODE}\s*$.*?^END {DIODE}\s*$", text)
    if macro is None:
        return text, 0
    body, count = re.subn(r"(?m)^\s*ANTENNAGATEAREA\s+[\d.]+\s*;\n", "", macro.group(0))
    return text[:macro.start()] + body + text[macro.end():], count


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: cell_views.py OUTPUT_FOLDER [KIT_LEF]")
    folder = sys.argv[1]
    source = sys.argv[2] if len(sys.argv) == 3 else os.path.join(KIT, "lef", f"{LIBRARY}.lef")
    text, count = without_diode_gate(open(source).read())
    if count != 1:
        sys.exit(f"cell_views: {source}: expected one gate area on the pin of {DIODE}, found {count}")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, f"{LIBRARY}.lef")
    open(target, "w").write(text)
    print(f"cell_views: {target}: gate area taken off the pin of {DIODE}")


if __name__ == "__main__":
    main()
