#!/usr/bin/env python3
# SRAM enables of idle lanes under the bench's one_lane and idle runs

import argparse
import glob
import json
import os
import re
import subprocess

import netlist
import verdict

LANES = 3
MACROS_PER_LANE = 4

# Lanes that must keep every macro disabled, and lanes that must use one
EXPECTED = {"one_lane": {"idle": [1, 2], "busy": [0]}, "idle": {"idle": [0, 1, 2], "busy": []}}


def run_bench(program, run, out, timeout):
    log_path = os.path.join(out, f"{run}.log")
    print(f"Running +test={run}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([program, f"+test={run}"], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the {run} run took more than {timeout} s; see {log_path}")
    with open(log_path) as stream:
        text = stream.read()
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", text, re.M)
        errors = re.findall(r"^%Error.*$", text, re.M)
        reason = failure.group() if failure else errors[0] if errors else f"exit status {result.returncode}"
        raise netlist.ReadError(f"the {run} run did not pass, so its enables prove nothing: {reason}; see {log_path}")

    # Read the monitor's counts
    after = re.search(r"^SRAMS (\d+) cycles after initialisation$", text, re.M)
    rows = re.findall(r"^SRAM \d+ (.+?): enabled in (\d+) cycles after initialisation \(first at cycle (-?\d+)\), "
                      r"(\d+) before$", text, re.M)
    if after is None or len(rows) != LANES * MACROS_PER_LANE + 1:
        raise netlist.ReadError(f"the {run} run printed no complete count of the enables; see {log_path}")
    return int(after.group(1)), [(name, int(working), int(first), int(before))
                                 for name, working, first, before in rows]


# Judge one run
def judge(run, cycles, rows):
    passed = True
    print(f"{run}: {cycles} cycles after initialisation")
    if cycles == 0:
        print(f"  the {run} run never finished initialisation")
        passed = False
    for index, (name, working, first, before) in enumerate(rows):
        lane = index // MACROS_PER_LANE if index < LANES * MACROS_PER_LANE else None
        if lane in EXPECTED[run]["idle"]:
            state = "ok" if working == 0 else f"FAULT, first at cycle {first}"
            passed = passed and working == 0
        else:
            state = "busy lane" if lane is not None else "shared"
        print(f"  {name:22s} enabled in {working:6d} cycles after and {before:4d} during initialisation  {state}")
    for lane in EXPECTED[run]["busy"]:
        used = sum(rows[index][1] for index in range(lane * MACROS_PER_LANE, (lane + 1) * MACROS_PER_LANE))
        if used == 0:
            print(f"  lane {lane} never enabled a macro, so the {run} run did not load it")
            passed = False
    return passed


# Seen to fail: idle_srams.py --source-dir COPY, where COPY's jq_sram_256x256.sv enables the macro while addr[7] is 0
def check():
    parser = argparse.ArgumentParser(description="Check that idle lanes keep their SRAMs disabled.")
    parser.add_argument("--source-dir", default=".", help="folder that holds the files that design.json lists")
    parser.add_argument("--out", default="build/checks/idle_srams")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for each run")
    arguments = parser.parse_args()

    # List the sources
    with open("design.json") as stream:
        design = json.load(stream)
    sources = [os.path.join(arguments.source_dir, name) for name in design["files"]]
    benches = design["bench"]["files"] + ["tests/idle_srams_tb.sv"]
    models = sorted(glob.glob("tb/models/*.sv"))
    for path in sources + benches + models:
        if not os.path.isfile(path):
            raise netlist.ReadError(f"{path} does not exist")
    for run in EXPECTED:
        if f"+test={run}" not in design["bench"]["plusargs"]:
            raise netlist.ReadError(f"design.json lists no bench run +test={run}")

    # Build the bench with the monitor on top
    build = os.path.abspath(os.path.join(arguments.out, "obj"))
    os.makedirs(build, exist_ok=True)
    command = [arguments.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "idle_srams_tb", "-Mdir", build, "-j", str(arguments.jobs),
               "-o", "idle_srams_tb"] + sources + models + benches
    print(f"Building with {arguments.verilator}: {len(sources)} sources, {len(models)} models, {len(benches)} bench files")
    log_path = os.path.join(arguments.out, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the build took more than {arguments.timeout} s; see {log_path}")
    program = os.path.join(build, "idle_srams_tb")
    if result.returncode != 0 or not os.path.isfile(program):
        raise netlist.ReadError(f"the build failed; see {log_path}")

    # Run and judge each workload
    passed = True
    for run in EXPECTED:
        cycles, rows = run_bench(program, run, arguments.out, arguments.timeout)
        passed = judge(run, cycles, rows) and passed
    if passed:
        return True, "no macro of an idle lane was enabled after initialisation (lanes 1 and 2 in one_lane, all in idle)"
    return False, "a macro of an idle lane was enabled after initialisation, or a run did not load its lane"


if __name__ == "__main__":
    verdict.run("idle_srams", check)
