#!/usr/bin/env python3
# Four-state check of the control outputs after reset

import argparse
import glob
import json
import os
import re
import shlex
import subprocess

import netlist
import verdict

SIGNALS = ("in_ready", "out_valid", "out_last", "out_type", "out_flow", "out_bytes", "tdo_oe", "scan_out")


# Seen to fail: four_state.py --source-dir COPY, where COPY's jq_merge.sv resets every out_* field except out_last
def check():
    parser = argparse.ArgumentParser(description="Run the four-state bench and check the control outputs.")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files}, {top} and {seed} in it")
    parser.add_argument("--source-dir", default=".", help="folder that holds the files that design.json lists")
    parser.add_argument("--bench", default="tests/four_state_tb.sv")
    parser.add_argument("--top", default="four_state_tb")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    # List the sources
    with open("design.json") as stream:
        design = json.load(stream)
    sources = [os.path.join(arguments.source_dir, name) for name in design["files"]]
    models = sorted(glob.glob("tb/models/*.sv"))
    if not models:
        raise netlist.ReadError("tb/models holds no model")
    files = sources + models + [arguments.bench]
    for path in files:
        if not os.path.isfile(path):
            raise netlist.ReadError(f"{path} does not exist")
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"Sources: {len(sources)} from {arguments.source_dir}, {len(models)} models, bench {arguments.bench}")

    # Run the bench
    command = shlex.split(arguments.simulator.format(files=file_list, top=arguments.top, seed=arguments.seed))
    log_path = os.path.join(arguments.out, "run.log")
    print(f"Running: {' '.join(command)}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the simulation ran past {arguments.timeout} s; see {log_path}")
    with open(log_path) as stream:
        log_text = stream.read()

    # Read the bench's own summary
    shown = 0
    for line in log_text.splitlines():
        if line.startswith("UNKNOWN "):
            if shown < 12:
                print(f"  {line}")
            shown += 1
    if shown > 12:
        print(f"  ... {shown - 12} more unknown outputs in {log_path}")
    for line in log_text.splitlines():
        if re.match(r"(reset acted|in_ready high|STALL|HANDSHAKE|TAP |\d+ cycles checked)", line) or \
                any(re.match(rf"{name} (known|unknown) ", line) for name in SIGNALS):
            print(f"  {line}")
    summaries = {name: re.search(rf"^{name} (known at every checked edge|unknown at (\d+) edges)", log_text, re.M)
                 for name in SIGNALS}
    missing = [name for name, found in summaries.items() if found is None]
    if missing and "FOUR STATE" not in log_text:
        raise netlist.ReadError(f"the bench did not finish (exit status {result.returncode}); see {log_path}")
    if missing:
        raise netlist.ReadError(f"the bench gave no summary of {', '.join(missing)}; see {log_path}")
    unknown = [name for name, found in summaries.items() if found.group(2)]
    bench_passed = re.search(r"^FOUR STATE PASS$", log_text, re.M) is not None

    passed = result.returncode == 0 and bench_passed and not unknown
    if unknown:
        text = f"unknown after reset: {', '.join(unknown)}"
    elif not bench_passed or result.returncode != 0:
        text = f"the bench failed (exit status {result.returncode}); see {log_path}"
    else:
        text = f"all {len(SIGNALS)} control outputs known at every edge after reset, through traffic and a TAP walk"
    return passed, text


if __name__ == "__main__":
    verdict.run("four_state", check)
