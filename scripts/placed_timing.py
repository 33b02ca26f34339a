#!/usr/bin/env python3
"""Hold the placed setup slack of func and mbist to a bar of the core period.

The placed design is timed with estimated wires and ideal-tree clocks, so its
worst setup slack may lie below zero while the routed block closes. The bar is
-5% of the core period, read from constraints/core_clock.tcl, so that it
follows the period. A miss passes as OPEN only while signoff/pending holds
the row 'ci:placed_timing', a key of the project's own that the sign-off
command leaves alone; that row fails the check once the bar is met, as a row
under which nothing fails must go. Exit 0 on PASS or OPEN.
"""
import argparse
import re
import sys

ROW = "ci:placed_timing"


def worst_setup(path):
    """Return the worst setup slack (ps) in a placed timing report."""
    text = open(path).read()
    found = re.findall(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"FAIL: {path} has {len(found)} 'worst slack max' lines")
    return float(found[0])


def pending_rows(path):
    """Return the keys of the pending list."""
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="placed timing reports of func and mbist")
    parser.add_argument("--setting", default="constraints/core_clock.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--share", type=float, default=0.05)
    args = parser.parse_args()

    text = open(args.setting).read()
    found = re.findall(r"^set core_period\s+([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"FAIL: {args.setting} sets core_period {len(found)} times")
    period = float(found[0])
    bar = -args.share * period

    worst = None
    for path in args.reports:
        slack = worst_setup(path)
        print(f"{path}: worst setup slack {slack:.1f} ps (bar {bar:.1f} ps)")
        worst = slack if worst is None else min(worst, slack)

    listed = ROW in pending_rows(args.pending)
    if worst >= bar:
        if listed:
            print(f"placed_timing: FAIL (bar met at {worst:.1f} ps, but {args.pending} still lists {ROW})")
            return 1
        print(f"placed_timing: PASS ({worst:.1f} ps against {bar:.1f} ps, period {period:.0f} ps)")
        return 0
    if listed:
        print(f"placed_timing: OPEN ({worst:.1f} ps against {bar:.1f} ps, listed in {args.pending})")
        return 0
    print(f"placed_timing: FAIL ({worst:.1f} ps against {bar:.1f} ps, period {period:.0f} ps)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
