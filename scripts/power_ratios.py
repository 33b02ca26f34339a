#!/usr/bin/env python3
# Standard-cell power of the idle and one-lane workloads

import argparse
import json
import math
import re

import netlist
import verdict

IDLE_LIMIT_PCT = 15.0
ONE_LANE_LIMIT_PCT = 45.0


def figure(report, path, name):
    power = report["checks"]["power"]
    entry = power.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        raise netlist.ReadError(f"{path} has no figure {name} that is a number of 0 or more")
    return float(value)


# Read one report of a power run
def read_report(path, workload):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise netlist.ReadError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise netlist.ReadError(f"{path} has no checks table")
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise netlist.ReadError(f"{path} holds no power check")
    if power.get("status") != "pass":
        raise netlist.ReadError(f"the power check of {path} did not pass (status {power.get('status')}), "
                                f"so its figures are no measurement")

    # Confirm the workload that the check ran
    # The sign-off names it in the text of its 'total' item.
    runs = [re.search(r"\bon the run (.+?), mode ", item.get("text", ""))
            for item in power.get("items", []) if isinstance(item, dict) and item.get("name") == "total"]
    if not runs or runs[0] is None:
        raise netlist.ReadError(f"{path} does not say which run gave its power")
    run = runs[0].group(1)
    if not re.search(rf"(^|[=+\s]){re.escape(workload)}($|\s)", run):
        raise netlist.ReadError(f"{path} is the power of the run {run}, not of {workload}")

    total = figure(report, path, "power_mw")
    macro = figure(report, path, "macro_power_mw")
    if macro > total:
        raise netlist.ReadError(f"{path} gives more macro power ({macro} mW) than total power ({total} mW)")
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    return {"path": path, "run": run, "total": total, "macro": macro, "cells": total - macro, "inputs": inputs}


# Seen to fail: power_ratios.py with an idle report.json cut off after 700 bytes, and with one of 20% idle power
def check():
    parser = argparse.ArgumentParser(description="Compare standard-cell power of three sign-off power runs.")
    parser.add_argument("--full-load", required=True, help="report.json of the full_load power run")
    parser.add_argument("--one-lane", required=True, help="report.json of the one_lane power run")
    parser.add_argument("--idle", required=True, help="report.json of the idle power run")
    arguments = parser.parse_args()

    # Read the three runs
    reports = {}
    for workload, path in (("full_load", arguments.full_load), ("one_lane", arguments.one_lane),
                           ("idle", arguments.idle)):
        print(f"Reading {path} ({workload})")
        reports[workload] = read_report(path, workload)

    # All three must measure one design
    # Only files that every report lists are compared, because each workload
    # may read vectors of its own.
    shared = set.intersection(*(set(report["inputs"]) for report in reports.values()))
    differing = sorted(name for name in shared if len({report["inputs"][name] for report in reports.values()}) > 1)
    if differing:
        raise netlist.ReadError(f"the reports were made from different files: {', '.join(differing)}")
    if not shared:
        raise netlist.ReadError("the reports list no common input, so they cannot be shown to measure one design")
    print(f"The three reports share {len(shared)} input files with equal hashes")

    # Standard-cell power is total minus macro power
    full = reports["full_load"]["cells"]
    if full <= 0:
        raise netlist.ReadError("the full-load run has no standard-cell power")
    print(f"{'run':10s} {'total mW':>10s} {'macro mW':>10s} {'cells mW':>10s} {'of full load':>13s}")
    for workload, report in reports.items():
        print(f"{workload:10s} {report['total']:10.4f} {report['macro']:10.4f} {report['cells']:10.4f} "
              f"{100.0 * report['cells'] / full:12.1f}%")

    # Compare with the limits
    idle = 100.0 * reports["idle"]["cells"] / full
    one_lane = 100.0 * reports["one_lane"]["cells"] / full
    idle_passed = idle <= IDLE_LIMIT_PCT
    one_lane_passed = one_lane <= ONE_LANE_LIMIT_PCT
    print(f"idle: {idle:.1f}% of full load, limit {IDLE_LIMIT_PCT:g}%: {'pass' if idle_passed else 'fail'}")
    print(f"one_lane: {one_lane:.1f}% of full load, limit {ONE_LANE_LIMIT_PCT:g}%: "
          f"{'pass' if one_lane_passed else 'fail'}")
    text = (f"standard-cell power idle {idle:.1f}% (at most {IDLE_LIMIT_PCT:g}%), one lane {one_lane:.1f}% "
            f"(at most {ONE_LANE_LIMIT_PCT:g}%) of full load")
    return idle_passed and one_lane_passed, text


if __name__ == "__main__":
    verdict.run("power_ratios", check)
