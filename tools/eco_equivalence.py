#!/usr/bin/env python3
"""Equivalence of an ECO's netlist with the netlist before it"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from equivalence import REFERENCE_TOOL, CHECKER, quoted, without_outputs

# eqcheck job, one 'key: value' a line
# Registers are paired by name and compared pin by pin, and search: all proves every difference with a witness.
JOB = """\
input_paths:
  - ['inputs/golden.v', 'inputs/boxes.v']
  - ['inputs/candidate.v', 'inputs/boxes.v']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
registers: paired
search: all
clock: [{clocks}]
constants: {{{constants}}}
max_reported_differences: {most}
report_json: '{report}'
log_file: '{log}'
threads: {threads}
budget_wall_s: {budget}
"""

# With several clocks the guard against pulses on clocks and clears is off, so glitches and crossings stay unchecked
SEVERAL_CLOCKS = "control_rule: off\n"

MOST_DIFFERENCES = 2000


def read_points(path, points):
    """Add the points that a list names, each with its explanation."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            name = fields[0].replace("/", ".")
            if len(fields) < 2:
                sys.exit(f"eco equivalence: {path}:{number}: {name} has no explanation")
            if name in points:
                sys.exit(f"eco equivalence: {path}:{number}: {name} is listed twice")
            points[name] = fields[1]


def owner(point):
    """Name a register pin (REGISTER:data) by its register; box pins and ports stand for themselves."""
    return point.rsplit(":", 1)[0] if ":" in point else point


def add_partners(text, top, registers, cell, pins, clock):
    """Give each register that only the other netlist has a partner here, which holds its own value."""
    header = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not header:
        sys.exit(f"eco equivalence: module {top} not found")
    end = text.index("\nendmodule", header.end())
    clock_pin, data_pin, output_pin = pins
    lines = []
    for number, register in enumerate(registers):
        if re.search(rf"\\{re.escape(register)}\s", text):
            sys.exit(f"eco equivalence: {register} is named in both netlists but was not paired")
        net = f"eco_partner_{number}"
        lines.append(f"  wire {net};\n")
        lines.append(f"  {cell} \\{register}  (.{clock_pin}({clock}), .{data_pin}({net}), .{output_pin}({net}));\n")
    return text[:end] + "\n" + "".join(lines) + text[end:]


def run(command, cwd, log):
    print("eco equivalence: " + " ".join(command), flush=True)
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def prove(work, name, settings):
    """Run one job and return its exit status and report."""
    with open(os.path.join(work, f"{name}.yaml"), "w") as job:
        job.write(JOB.format(report=f"{name}.json", log=f"{name}.log", **settings))
        if len(settings["clocks"].split(",")) > 1:
            job.write(SEVERAL_CLOCKS)
        if settings["ignored"]:
            job.write(f"ignored_cells: [{settings['ignored']}]\n")
    start = time.monotonic()
    status = run([CHECKER, "--config", f"{name}.yaml"], work, os.path.join(work, f"{name}.run.log"))
    report = {}
    if os.path.isfile(os.path.join(work, f"{name}.json")):
        with open(os.path.join(work, f"{name}.json")) as source:
            report = json.load(source)
    print(f"eco equivalence: {name}: {report.get('verdict', 'no report')}, exit {status}, "
          f"{time.monotonic() - start:.0f} s", flush=True)
    return status, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="netlist before the ECO")
    parser.add_argument("--candidate", required=True, help="netlist after the ECO")
    parser.add_argument("--points", action="append", required=True,
                        help="a list of the points that differ, one a line with its explanation; may be given again")
    parser.add_argument("--work", required=True, help="folder of the check, made anew")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE",
                        help="hardened block compared at its pins, its ports taken from the sources")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--partner-cell", required=True, metavar="CELL",
                        help="flip-flop on the first clock that stands in for a register that the other netlist lacks")
    parser.add_argument("--partner-pins", default="CLK,D,Q", metavar="CLOCK,DATA,OUTPUT")
    parser.add_argument("--ignore-cell", action="append", default=[], metavar="CELL",
                        help="cell without outputs, such as an antenna diode, left out of both netlists")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of each proof in seconds")
    parser.add_argument("sources", nargs="+", help="RTL that holds the black boxes")
    args = parser.parse_args()
    start = time.monotonic()

    # Work in the real folder, with the inputs one folder below, since the checker refuses links
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]
    for path in [args.golden, args.candidate, *args.points, *libs, *args.sources]:
        if not os.path.isfile(path):
            sys.exit(f"eco equivalence: {path} is missing")
    listed = {}
    for path in args.points:
        before = len(listed)
        read_points(path, listed)
        print(f"eco equivalence: {len(listed) - before} points listed in {path}")

    # Take the ports of the black boxes from the RTL
    boxes = os.path.join(work, "boxes")
    os.makedirs(boxes)
    command = [REFERENCE_TOOL, "ref", "--top", args.top, "-o", os.path.join(boxes, "reference.v")]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    if run(command + args.sources, os.getcwd(), os.path.join(boxes, "reference.log")) != 0:
        sys.exit(f"eco equivalence: the box ports were not written, see {boxes}/reference.log")
    box_text = open(os.path.join(boxes, "reference.v.boxes")).read()
    for module in args.blackbox:
        if not re.search(rf"^module\s+{re.escape(module)}\b", box_text, re.M):
            sys.exit(f"eco equivalence: no ports of {module} in {boxes}/reference.v.boxes")
    with open(os.path.join(inputs, "boxes.v"), "w") as copy:
        copy.write(box_text)

    # Copy both netlists with their scan outputs made internal
    netlists = {}
    for role, path in (("golden", args.golden), ("candidate", args.candidate)):
        with open(path) as source:
            netlists[role] = without_outputs(source.read(), args.scan_output)
        with open(os.path.join(inputs, f"{role}.v"), "w") as copy:
            copy.write(netlists[role])

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    settings = dict(top=args.top, libs=quoted(libs), clocks=quoted(args.clock), constants=constants,
                    ignored=quoted(args.ignore_cell), most=MOST_DIFFERENCES, threads=args.threads, budget=args.budget)
    failures = []

    # Pair the registers by name, and find those that one netlist alone has
    status, report = prove(work, "pairs", settings)
    if status not in (0, 1, 2) or not report:
        sys.exit(f"eco equivalence: FAIL, the checker could not run, see {work}/pairs.run.log")
    for reason in report.get("reasons", []):
        if reason.get("code") != "unmatched-registers":
            print(f"eco equivalence: pairs: {reason.get('code')}: {reason.get('detail')}")
    one_sided = {"golden": [], "candidate": []}
    for register in report.get("diagnosis", {}).get("unmatched", []):
        one_sided[register["design"]].append(register["register"])
    for role in ("golden", "candidate"):
        for register in one_sided[role]:
            print(f"eco equivalence: register of the {role} alone: {register}")

    # Give each such register a partner that holds its value, so that every point that reads it is decided
    # The checker leaves such points open otherwise. The partner's output is free, as the register's is.
    if one_sided["golden"] or one_sided["candidate"]:
        cell = args.partner_cell
        pins = args.partner_pins.split(",")
        for role, other in (("golden", "candidate"), ("candidate", "golden")):
            if one_sided[other]:
                netlists[role] = add_partners(netlists[role], args.top, one_sided[other], cell, pins, args.clock[0])
                with open(os.path.join(inputs, f"{role}.v"), "w") as copy:
                    copy.write(netlists[role])
        status, report = prove(work, "points", settings)
        final = "points"
    else:
        final = "pairs"

    # Accept only a complete answer, in which every point was compared and decided
    if status not in (0, 1) or not report:
        failures.append(f"undecided: exit {status}, {report.get('verdict', 'no report')}")
        for reason in report.get("reasons", []):
            failures.append(f"undecided: {reason.get('code')}: {reason.get('detail')}")
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    if comparison.get("differences_truncated"):
        failures.append(f"undecided: more than {MOST_DIFFERENCES} differences")
    if comparison.get("differences_found", 0) != len(comparison.get("differences", [])):
        failures.append(f"undecided: {comparison.get('differences_found')} differences found, "
                        f"{len(comparison.get('differences', []))} named")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        failures.append(f"undecided: {comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} points compared")
    if diagnosis.get("undecided"):
        failures.append(f"undecided: {diagnosis['undecided']} points")
    for point in diagnosis.get("open", []):
        failures.append(f"undecided: {point}")
    for register in diagnosis.get("unmatched", []):
        failures.append(f"undecided: {register['register']} of the {register['design']} has no partner")
    for note in diagnosis.get("notes", []):
        failures.append(f"undecided: {note}")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        skipped = sum(points.get("skipped", {}).values())
        for count, what in ((points.get("one_sided"), "points of one design alone"),
                            (design.get("free_variables", {}).get("one_sided"), "inputs of one design alone"),
                            (skipped, "points skipped"), (points.get("open"), "points open"),
                            (points.get("broken"), "points broken"), (points.get("cell_mismatch"), "cells unlike")):
            if count:
                failures.append(f"undecided: {count} {what} in the {design.get('role')}")
    if status == 0 and report.get("verdict") != "EQUIVALENT":
        failures.append(f"undecided: exit 0 with the verdict {report.get('verdict')}")

    # Gather the points that differ, with the one-sided registers among them
    differing = {}
    for difference in comparison.get("differences", []):
        golden, candidate = difference.get("golden"), difference.get("candidate")
        if golden != candidate:
            failures.append(f"undecided: {candidate} differs from {golden}, which names do not pair")
        differing.setdefault(owner(candidate), []).append(candidate)
    if status == 1 and not differing:
        failures.append("undecided: not equivalent, with no point named")
    for role in ("golden", "candidate"):
        for register in one_sided[role]:
            differing.setdefault(register, []).append(f"{register} (the {role} alone)")

    # Hold the differences to the list
    with open(os.path.join(work, "verdict.txt"), "w") as verdict:
        for name in sorted(differing):
            state = "differs" if name in listed else "unexpected"
            print(f"eco equivalence: {state} {name}: {', '.join(differing[name])}")
            verdict.write(f"{state} {name}\n")
            if name not in listed:
                failures.append(f"unexpected {name}")
        # Judge the listed points that did not differ only on a complete answer
        if any(failure.startswith("undecided") for failure in failures):
            print("eco equivalence: the listed points that were not seen to differ are left unjudged")
        else:
            for name in sorted(set(listed) - set(differing)):
                print(f"eco equivalence: missing {name}: listed, but no such point differs")
                verdict.write(f"missing {name}\n")
                failures.append(f"missing {name}")
        for failure in failures:
            if failure.startswith("undecided"):
                verdict.write(failure + "\n")

    print(f"eco equivalence: {len(differing)} points differ, {len(listed)} listed, "
          f"{time.monotonic() - start:.0f} s in all")
    if report.get("claim"):
        print(f"eco equivalence: {report['claim']}")
    elif report.get("assumes"):
        print(f"eco equivalence: assuming {'; '.join(report['assumes'])}")
    for failure in failures:
        print(f"eco equivalence: {failure}")
    if failures:
        print(f"eco equivalence: FAIL, see {work}/{final}.run.log and {work}/verdict.txt")
        return 1
    print("eco equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
