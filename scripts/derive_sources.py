#!/usr/bin/env python3
# Derivative sources

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile


def fail(message):
    print(f"derive: {message}", file=sys.stderr)
    sys.exit(1)


def set_lanes(path, lanes):
    text = path.read_text()
    new, count = re.subn(r"(localparam int LANES = )\d+;", rf"\g<1>{lanes};", text)
    if count != 1:
        fail(f"{path} sets LANES {count} times, expected once")
    path.write_text(new)
    print(f"derive: LANES = {lanes} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lanes", required=True, type=int)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--patch", action="append", default=[], type=pathlib.Path)
    args = parser.parse_args()

    # Copy the sources of record and apply any patches given to the copy
    args.out.parent.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(tempfile.mkdtemp(prefix="derive.", dir=args.out.parent))
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, work / folder)
    for patch in args.patch:
        with patch.open() as stream:
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(work), "--no-backup-if-mismatch"], stdin=stream)
        if result.returncode:
            shutil.rmtree(work)
            fail(f"{patch} does not apply")
        print(f"derive: applied {patch}")

    # Set the lane count in the design's package and the bench's
    set_lanes(work / "rtl/kasama_pkg.sv", args.lanes)
    set_lanes(work / "tb/kasama_tb_pkg.sv", args.lanes)

    # Give every design module the derivative's suffix, in the design and wherever the benches instantiate it
    sources = sorted(work.glob("rtl/*.sv")) + sorted(work.glob("tb/**/*.sv"))
    modules = sorted({name for path in work.glob("rtl/*.sv")
                      for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)})
    if "iso_partition" not in modules or "kasama_gmt" not in modules:
        fail("the sources hold no iso_partition or kasama_gmt module")
    names = "|".join(modules)
    pattern = re.compile(rf"^(\s*(?:module|bind)\s+)({names})\b|^(\s*)({names})\b(?=\s*(?:#|\w+\s*[(\[]))", re.M)
    renamed = {}
    for path in sources:
        text = path.read_text()
        new, count = pattern.subn(lambda match: (match.group(1) or match.group(3)) + (match.group(2) or match.group(4)) + args.suffix, text)
        if count:
            path.write_text(new)
            renamed[path.relative_to(work)] = count
    for path, count in sorted(renamed.items()):
        print(f"derive: {count} module names given {args.suffix} in {path}")

    # Stop on any module that is still declared or instantiated under its own name
    for path in sources:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if pattern.match(line):
                fail(f"{path.relative_to(work)}:{number} keeps a module name without {args.suffix}: {line.strip()}")
    declared = [name for path in work.glob("rtl/*.sv") for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)]
    if any(not name.endswith(args.suffix) for name in declared):
        fail("a module keeps its name: " + " ".join(name for name in declared if not name.endswith(args.suffix)))
    print(f"derive: {len(declared)} modules named *{args.suffix}")

    # Name each module's file after it, since simulators find a module by its file's name
    for path in sorted(work.glob("rtl/*.sv")):
        if path.stem in modules:
            path.rename(path.with_name(path.stem + args.suffix + path.suffix))

    # Replace the output by content only, so that unchanged sources keep their dates
    args.out.mkdir(parents=True, exist_ok=True)
    subprocess.run(["rsync", "-rc", "--delete", f"{work}/", f"{args.out}/"], check=True)
    shutil.rmtree(work)
    print(f"derive: sources in {args.out}")


if __name__ == "__main__":
    main()
