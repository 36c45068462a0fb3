#!/usr/bin/env python3
"""Routed-level checks against the open items"""

import argparse
import sys

LIMITS = {
    "unconstrained_endpoints": ("unconstrained endpoints", lambda value: value == 0),
    "unrouted_nets": ("unrouted nets", lambda value: value == 0),
    "unconnected_supplies": ("unconnected supply pins", lambda value: value == 0),
    "illegal_macros": ("illegal macros", lambda value: value == 0),
    "setup_slack": ("setup slack at the slow corner", lambda value: value >= 0),
    "hold_slack": ("hold slack at the fast corner", lambda value: value >= 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--checks", required=True, help="final_checks.txt of the level's finish stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the figures, every one of them
    figures = {}
    with open(args.checks) as stream:
        for line in stream:
            words = line.split()
            try:
                if len(words) != 2 or words[0] not in LIMITS:
                    raise ValueError
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"check_routed: unread line in {args.checks}: {line.rstrip()}")
    missing = sorted(set(LIMITS) - set(figures))
    if missing:
        sys.exit(f"check_routed: {args.checks} has no {', '.join(missing)}")

    with open(args.pending) as stream:
        pending = {line.split()[0] for line in stream if line.strip()}

    # Judge each figure, and let a miss pass only where the open items list it
    failed = 0
    for key, (label, good) in LIMITS.items():
        value = figures[key]
        name = f"flow.{args.level}.{key}"
        if good(value):
            verdict = "pass"
        elif name in pending:
            verdict = "open, listed in signoff/pending"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_routed: {args.level} {label}: {value:g} {verdict}")
    if failed:
        sys.exit(f"check_routed: {args.level}: {failed} checks fail")
    print(f"check_routed: {args.level}: pass")


if __name__ == "__main__":
    main()
