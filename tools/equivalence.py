#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

REFERENCE_TOOL = "gatesyn"
CHECKER = "eqcheck"

# eqcheck job, one 'key: value' a line
JOB = """\
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{{constants}}}
report_json: 'report.json'
log_file: 'equiv.log'
threads: {threads}
budget_wall_s: {budget}
"""

# With several clocks the guard against pulses on clocks and clears is off, so glitches and crossings stay unchecked
SEVERAL_CLOCKS = "control_rule: off\n"


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def without_outputs(text, ports):
    """Turn the named output ports of a flat netlist into plain wires."""
    for port in ports:
        text, header = re.subn(rf"(?<=[(,])\s*{port}\s*,", "", text, count=1)
        if header == 0:
            text, header = re.subn(rf",\s*{port}\s*(?=\))", "", text, count=1)
        text, declaration = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", r"\1wire\2 " + port + ";", text,
                                    count=1, flags=re.M)
        if header != 1 or declaration != 1:
            sys.exit(f"equivalence: output {port} not found in the netlist")
    return text


def run(command, cwd, log):
    print("equivalence: " + " ".join(command), flush=True)
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the check, made anew")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE",
                        help="hardened block compared at its pins")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of the proof in seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    start = time.monotonic()

    # Work in the real folder, with the inputs one folder below, since the checker refuses links
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]
    for path in [args.netlist, *libs, *args.sources]:
        if not os.path.isfile(path):
            sys.exit(f"equivalence: {path} is missing")

    # Write the reference without the scan outputs, which the RTL leaves open
    command = [REFERENCE_TOOL, "ref", "--top", args.top, "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(work, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.scan_output:
        command += ["--remove-port", port]
    if run(command + args.sources, os.getcwd(), os.path.join(work, "reference.log")) != 0:
        sys.exit(f"equivalence: the reference was not written, see {work}/reference.log")

    # Stop on a three-state net or a refused design, and list the unknown values
    # Each x of the reference stays free in the proof (golden_x: free), so the netlist must agree whatever it holds
    # and an x can only fail the check, never pass it. No dont_care is given.
    findings = open(os.path.join(work, "findings.txt")).read().split("\n")
    fatal = [line for line in findings if line.split(" ")[0] in ("z", "stop")]
    if fatal:
        print("\n".join(fatal[:20]))
        sys.exit("equivalence: the reference has three-state nets or was refused")
    unknown = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknown[:20]:
        print(f"equivalence: reference finding, left free: {line}")

    # Copy the netlist with its scan outputs made internal
    with open(args.netlist) as source:
        netlist = without_outputs(source.read(), args.scan_output)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write(JOB.format(top=args.top, libs=quoted(libs), clocks=quoted(args.clock), constants=constants,
                             threads=args.threads, budget=args.budget))
        if len(args.clock) > 1:
            job.write(SEVERAL_CLOCKS)

    # Prove, and pass only on exit 0 with the verdict in the report
    status = run([CHECKER, "--config", "job.yaml"], work, os.path.join(work, "run.log"))
    report = {}
    if os.path.isfile(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
    verdict = report.get("verdict", "no report")
    print(f"equivalence: {verdict}, exit {status}, {time.monotonic() - start:.0f} s")
    if report.get("claim"):
        print(f"equivalence: {report['claim']}")
    counted = report.get("counted", {})
    if counted:
        print(f"equivalence: {counted.get('outputs_compared')} outputs and registers {counted.get('stores')} compared")
    for difference in report.get("comparison", {}).get("differences", [])[:8]:
        print(f"equivalence: {difference.get('golden')} differs from {difference.get('candidate')} "
              f"after {difference.get('frames')} cycles")
    if status != 0 or verdict != "EQUIVALENT":
        print(f"equivalence: FAIL, see {work}/run.log")
        return 1
    print("equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
