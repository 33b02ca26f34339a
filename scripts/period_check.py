#!/usr/bin/env python3
"""Check that the core period has one value everywhere it is written.

constraints/core_clock.tcl holds the one setting (ps). design.json states the
period of the clk port, and the limits state it for the func and mbist modes,
both in ns; each must equal the setting. Exit 0 when all agree, 1 otherwise.
"""
import argparse
import json
import re
import sys
import tomllib


def setting(path):
    """Return the core period in ps from the constraints' setting."""
    text = open(path).read()
    found = re.findall(r"^set core_period\s+([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"FAIL: {path} sets core_period {len(found)} times")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setting", default="constraints/core_clock.tcl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/joaquinite.limits.toml")
    args = parser.parse_args()

    period_ps = setting(args.setting)
    rows = [("setting", args.setting, period_ps)]

    design = json.load(open(args.design))
    clk = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clk) != 1:
        raise SystemExit(f"FAIL: {args.design} lists clk {len(clk)} times")
    for key in ("period_ns", "target_ns"):
        rows.append((key, args.design, clk[0][key] * 1000.0))

    limits = tomllib.load(open(args.limits, "rb"))
    modes_seen = set()
    for entry in limits.get("timing", {}).get("clock", []):
        if "clk" in entry["name"]:
            for mode in ("func", "mbist"):
                if mode in entry.get("modes", []):
                    rows.append((f"limits {mode}", args.limits, entry["period_ns"] * 1000.0))
                    modes_seen.add(mode)
    failed = False
    if modes_seen != {"func", "mbist"}:
        print(f"FAIL: {args.limits} gives no clk period for {sorted({'func', 'mbist'} - modes_seen)}")
        failed = True

    for name, path, value in rows:
        same = abs(value - period_ps) < 1e-6
        failed |= not same
        print(f"{'PASS' if same else 'FAIL'}  {name:14s} {value:8.1f} ps  {path}")
    print("period_check:", "FAIL" if failed else "PASS", f"(setting {period_ps:.1f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
