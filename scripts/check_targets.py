#!/usr/bin/env python3
"""Clock targets and flat timing of a routed level"""

import argparse
import os
import re
import sys

TOP = "kasama_gmt"
CORE_CLOCK = "clk"
FABRIC_CLOCK = "hclk"


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if abs(value) < 1e29 else None


class Judge:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"targets: MISS {text}", flush=True)

    def figure(self, figures, key, where):
        value = number(figures.get(key))
        if value is None:
            self.miss(f"{where}: {key} was not measured ({figures.get(key, 'missing')})")
        return value

    def at_most(self, value, limit, what, where):
        if value is not None and value > limit:
            self.miss(f"{where}: {what} {value:.3f} ns over {limit:.3f} ns")


def sessions(args, kind):
    for mode in args.modes.split():
        for corner in args.corners.split():
            session = f"{args.level}.{mode}.{corner}"
            yield session, os.path.join(args.folder, f"{session}.{kind}.txt")


def stopped(judge, folder, kind, session):
    # Quote the last line of the session's log, where it stopped
    mode, corner = session.split(".")[-2:]
    log = os.path.join(folder, f"{kind}.{mode}.{corner}.log")
    reason = "no log"
    if os.path.exists(log):
        lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
        reason = f"{os.path.basename(log)} ends: {lines[-1]}" if lines else f"{os.path.basename(log)} is empty"
    judge.miss(f"{session}: not measured, the session wrote no figures ({reason})")


def read_constraints(path):
    derates, uncertainty = {}, []
    if os.path.exists(path):
        for line in open(path):
            match = re.match(r"set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*$", line)
            if match:
                derates[match.group(1)[1:]] = float(match.group(2))
            match = re.match(r"set_clock_uncertainty\s+(-setup|-hold)\s+([0-9.]+)\s+(.*)$", line)
            if match:
                uncertainty.append(f"{match.group(1)[1:]} {float(match.group(2)):.3f} ns on {match.group(3).strip()}")
    return derates, uncertainty


def check_clock(args, judge, lines):
    top = args.level.startswith(TOP)
    partitions = args.partitions.split() if top else []
    hold = None
    lines += [
        "Arrivals count from the clock's edge at its source pin. Skew is the spread of the arrivals midway between early",
        "and late, which is the arrival without the OCV derates. Insertion is the latest late arrival, derates included.",
        "Macro clock pins count for insertion, not for skew. A tap is the arrival at the cells that a partition's clk pin",
        "drives. Slew is the worst at any pin of the tree, register and macro clock pins included.",
        "",
    ]
    header = ["session", "insertion", "partition skew", "level skew", "tap spread", "worst slew", "slew limit"]
    rows, notes, applied = [], [], set()
    for session, path in sessions(args, "clock"):
        print(f"targets: reading {path}", flush=True)
        if not os.path.exists(path):
            stopped(judge, args.folder, "clock", session)
            rows.append([session] + ["not measured"] * (len(header) - 1))
            continue
        figures = read_figures(path)
        clock = CORE_CLOCK
        insertion = judge.figure(figures, f"{clock}.insertion_late_ns", session)
        judge.at_most(insertion, args.insertion, "insertion", session)

        groups = partitions or [args.level]
        skews = []
        for group in groups:
            skew = judge.figure(figures, f"{clock}.group.{group}.skew_ns", session)
            judge.at_most(skew, args.partition_skew, f"skew within {group}", session)
            if skew is not None:
                skews.append((skew, group))
        partition_skew = f"{max(skews)[0]:.3f} ({max(skews)[1]})" if skews else "not measured"

        level_skew = tap_spread = "-"
        if top:
            skew = judge.figure(figures, f"{clock}.group.levels.skew_ns", session)
            judge.at_most(skew, args.level_skew, "skew across levels", session)
            level_skew = "not measured" if skew is None else f"{skew:.3f}"
            taps = [judge.figure(figures, f"{clock}.tap.{instance}", session) for instance in partitions]
            if None in taps:
                tap_spread = "not measured"
            else:
                spread = max(taps) - min(taps)
                judge.at_most(spread, args.tap_spread, "tap spread", session)
                tap_spread = f"{spread:.3f}"
            for name in ("registers", "insertion_late_ns", f"group.{args.level}.skew_ns"):
                judge.figure(figures, f"{FABRIC_CLOCK}.{name}", session)

        slews, limits = [], []
        clocks = sorted({key.split(".")[0] for key in figures if key.endswith(".slew_worst_ns")})
        if CORE_CLOCK not in clocks:
            judge.miss(f"{session}: the slew of {CORE_CLOCK} was not measured")
        for name in clocks:
            worst = judge.figure(figures, f"{name}.slew_worst_ns", session)
            source = figures.get(f"{name}.slew_limit_from", "none")
            limit = number(figures.get(f"{name}.slew_limit_ns"))
            if source == "none" or limit is None:
                judge.miss(f"{session}: the constraints give {name} no slew limit to judge against")
                limits.append(f"{name} none")
            else:
                limits.append(f"{name} {limit:.3f} ({'clock path' if source == 'clock_path' else 'design-wide'})")
                if source == "clock_path":
                    applied.add(f"The constraints' clock-path transition limit of {limit:.3f} ns applied to {name}.")
                else:
                    applied.add(f"The constraints set no clock-path transition limit on {name}, so their design-wide "
                                f"limit of {limit:.3f} ns applied.")
                over = int(figures.get(f"{name}.slew_over", "0"))
                if worst is not None and over:
                    judge.miss(f"{session}: {over} pins of the {name} tree over the slew limit of {limit:.3f} ns, "
                               f"worst {worst:.3f} ns at {figures.get(f'{name}.slew_worst_pin')}")
            if worst is not None:
                slews.append(f"{name} {worst:.3f}")

        if top and number(figures.get(f"{FABRIC_CLOCK}.insertion_late_ns")) is not None:
            notes.append(f"{session}: {FABRIC_CLOCK} insertion {figures[f'{FABRIC_CLOCK}.insertion_late_ns']} ns, "
                         f"skew {figures.get(f'{FABRIC_CLOCK}.group.{args.level}.skew_ns', '?')} ns over "
                         f"{figures.get(f'{FABRIC_CLOCK}.registers', '?')} registers")
        data = int(figures.get(f"{clock}.clock_as_data", "0"))
        if data:
            notes.append(f"{session}: {clock} reaches {data} data pins (listed in {os.path.basename(path)[:-4]}.rpt)")

        rows.append([session, "-" if insertion is None else f"{insertion:.3f}", partition_skew, level_skew, tap_spread,
                     ", ".join(slews), ", ".join(limits)])
        if hold is None:
            hold = figures
    lines += table(header, rows)
    lines += [""] + sorted(applied) + notes

    # Hold buffers, the same in every session
    lines.append("")
    if hold is None:
        judge.miss("hold buffers were not counted")
        return
    groups = [args.level] + partitions
    total_area = total_hold = 0.0
    total_count = 0
    rows = []
    for group in groups:
        area = judge.figure(hold, f"hold.{group}.cell_area_um2", "hold buffers")
        held = judge.figure(hold, f"hold.{group}.buffer_area_um2", "hold buffers")
        count = int(hold.get(f"hold.{group}.buffers", "0"))
        if area is None or held is None:
            continue
        total_area += area
        total_hold += held
        total_count += count
        rows.append([group, str(count), f"{held:.1f}", f"{area:.1f}", f"{100 * held / area:.3f}" if area else "-"])
    if total_area <= 0:
        judge.miss("hold buffers: no cell area was measured")
        return
    share = 100 * total_hold / total_area
    if len(rows) > 1:
        rows.append(["all", str(total_count), f"{total_hold:.1f}", f"{total_area:.1f}", f"{share:.3f}"])
    lines += table(["cells", "hold buffers", "their area (um2)", "cell area (um2)", "share (%)"], rows)
    if share >= args.hold_share:
        judge.miss(f"hold buffers take {share:.3f}% of the cell area, not under {args.hold_share}%")


def check_timing(args, judge, lines):
    top = args.level.startswith(TOP)
    partitions = args.partitions.split() if top else []
    header = ["session", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "worst setup endpoint", "worst hold endpoint"]
    rows, boundary, conditions = [], [], []
    for session, path in sessions(args, "timing"):
        print(f"targets: reading {path}", flush=True)
        if not os.path.exists(path):
            stopped(judge, args.folder, "timing", session)
            rows.append([session] + ["not measured"] * (len(header) - 1))
            continue
        figures = read_figures(path)
        row = [session]
        for check in ("setup", "hold"):
            wns = judge.figure(figures, f"{check}_wns_ns", session)
            tns = judge.figure(figures, f"{check}_tns_ns", session)
            if wns is not None and wns < 0:
                judge.miss(f"{session}: {check} slack {wns:.3f} ns at {figures.get(f'{check}_endpoint')}, "
                           f"TNS {tns if tns is not None else '?'} ns")
            row += ["-" if wns is None else f"{wns:.3f}", "-" if tns is None else f"{tns:.3f}"]
        row += [figures.get("setup_endpoint", "-"), figures.get("hold_endpoint", "-")]
        rows.append(row)

        for instance in partitions:
            slacks = [judge.figure(figures, f"{check}_{instance}_ns", session) for check in ("setup", "hold")]
            boundary.append([session, instance] + ["-" if slack is None else f"{slack:.3f}" for slack in slacks])

        unannotated = number(figures.get("unannotated_drivers"))
        if unannotated is None or unannotated > 0:
            judge.miss(f"{session}: {figures.get('unannotated_drivers', 'an unknown number of')} loaded drivers "
                       f"have no parasitics (listed in {session}.unannotated.txt)")
        derates, uncertainty = read_constraints(os.path.join(args.folder, f"{session}.sdc"))
        early, late = derates.get("early"), derates.get("late")
        if early is None or late is None or early > 0.95 + 1e-6 or late < 1.05 - 1e-6:
            judge.miss(f"{session}: the constraints set no 5% OCV derate (early {early}, late {late})")
        conditions.append(f"{session}: derates early {early} and late {late}; uncertainty " + ", ".join(uncertainty))

    lines += ["Slack and TNS in ns, each corner in a session of its own, with the constraints' OCV derates and",
              "uncertainty. Path reports stand beside the figures, in LEVEL.MODE.CORNER.setup.rpt and .hold.rpt.", ""]
    lines += table(header, rows)
    if boundary:
        lines += ["", "Worst slack of the paths through each partition's boundary (ns):", ""]
        lines += table(["session", "partition", "setup", "hold"], boundary)
    lines += [""] + conditions


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["clock", "timing"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="figures of each session")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--partitions", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--insertion", type=float, help="most clock insertion, ns")
    parser.add_argument("--partition-skew", type=float, help="most skew within a partition, ns")
    parser.add_argument("--level-skew", type=float, help="most skew across levels, ns")
    parser.add_argument("--tap-spread", type=float, help="most spread of the partition taps, ns")
    parser.add_argument("--hold-share", type=float, help="hold buffers' share of the cell area stays under this, %%")
    args = parser.parse_args()

    judge = Judge()
    if args.kind == "clock":
        limits = [args.insertion, args.partition_skew, args.level_skew, args.tap_spread, args.hold_share]
        if None in limits:
            parser.error("clock targets need --insertion, --partition-skew, --level-skew, --tap-spread and --hold-share")
        title = f"Clock targets of {args.level}"
        lines = [title, "=" * len(title), "",
                 f"Limits: insertion {args.insertion} ns, skew {args.partition_skew} ns within a partition and "
                 f"{args.level_skew} ns across levels,", f"taps within {args.tap_spread} ns, hold buffers under "
                 f"{args.hold_share}% of the cell area, slew as the constraints give it.", ""]
        check_clock(args, judge, lines)
    else:
        title = f"Flat timing of {args.level}"
        lines = [title, "=" * len(title), ""]
        check_timing(args, judge, lines)

    lines.append("")
    if judge.misses:
        lines += ["Misses:"] + [f"- {miss}" for miss in judge.misses] + ["", "Result: FAIL"]
    else:
        lines.append("Result: PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"targets: wrote {args.report}", flush=True)
    print(f"targets: {args.level} {'clock targets' if args.kind == 'clock' else 'flat timing'}: "
          f"{'FAIL, ' + str(len(judge.misses)) + ' misses' if judge.misses else 'PASS'}", flush=True)
    return 1 if judge.misses else 0


if __name__ == "__main__":
    sys.exit(main())
