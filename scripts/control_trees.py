#!/usr/bin/env python3
# Test and reset trees before the ECO stage
#
# Each layout stage from placement on reports the worst slew, largest fanout
# and limit misses of the scan_en, test_mode, rst_n, trst_n and core reset
# trees, with the case analysis of every mode lifted (reports/trees_*.txt).
# The stages before the ECO must leave none of these pins over a limit, so the
# report that the ECO stage writes on entry (trees_route.txt) must count no
# miss. The table of every stage's report is printed for the run record.

import argparse
import os

import netlist
import verdict

TREES = ["scan_en", "test_mode", "rst_n", "trst_n", "core_reset"]
STAGES = ["place", "cts", "repair", "global_route", "route", "eco"]


# Read one stage's report as {tree: (nets, pins, slew, fanout, misses)}
def read_report(path):
    rows = {}
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if len(lines) < 2 or lines[1][:2] != ["tree", "nets"]:
        raise netlist.ReadError(f"{path} has no table of trees")
    for fields in lines[2:]:
        if len(fields) != 6 or fields[0] not in TREES:
            raise netlist.ReadError(f"{path}: unparsed line '{' '.join(fields)}'")
        rows[fields[0]] = (int(fields[1]), int(fields[2]), float(fields[3]), int(fields[4]), int(fields[5]))
    missing = [tree for tree in TREES if tree not in rows]
    if missing:
        raise netlist.ReadError(f"{path} lacks the trees {', '.join(missing)}")
    return rows


# Seen to fail: on tests/cases/trees_route_63886c1.txt, the routed layout of 63886c1
def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", help="the layout's reports folder")
    parser.add_argument("--entry", default=None, help="report of the ECO stage's entry (default trees_route.txt)")
    arguments = parser.parse_args()

    entry_path = arguments.entry or os.path.join(arguments.report_dir, "trees_route.txt")
    print(f"{'stage':<14}" + "".join(f"{tree:>12}" for tree in TREES) + "   (worst slew ps, misses)")
    for stage in STAGES:
        path = os.path.join(arguments.report_dir, f"trees_{stage}.txt")
        if stage == "route":
            path = entry_path
        rows = read_report(path)
        print(f"{stage:<14}" + "".join(f"{rows[tree][2]:>8.1f} {rows[tree][4]:>3d}" for tree in TREES))

    entry = read_report(entry_path)
    misses = {tree: row[4] for tree, row in entry.items() if row[4]}
    worst = max(row[2] for row in entry.values())
    if misses:
        listed = ", ".join(f"{tree} {count}" for tree, count in misses.items())
        return False, f"pins over a limit at the ECO stage's entry: {listed} (worst slew {worst:.1f} ps)"
    return True, f"no test or reset tree pin over a limit at the ECO stage's entry (worst slew {worst:.1f} ps)"


if __name__ == "__main__":
    verdict.run("control_trees", check)
