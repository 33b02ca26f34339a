#!/usr/bin/env python3
# SRAM enables of idle lanes under the bench's one_lane and idle runs

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import time

import netlist
import scan_chains
import verdict

LANES = 3
MACROS_PER_LANE = 4

# Macro instances in the order of the monitors' rows
MACROS = [f"g_lane[{lane}].u_lane.{block}.u_macro" for lane in range(LANES)
          for block in ("u_hash.u_bank_a", "u_hash.u_bank_b", "u_window.u_even", "u_window.u_odd")]
MACROS.append("u_ctx_store.u_ram.u_macro")

# Lanes that must keep every macro disabled, and lanes that must use one
EXPECTED = {"one_lane": {"idle": [1, 2], "busy": [0]}, "idle": {"idle": [0, 1, 2], "busy": []}}

RTL_MONITOR = "tests/idle_srams_tb.sv"
NETLIST_MONITOR = "tests/idle_srams_netlist_tb.sv"


# Run one workload and read the monitor's counts
def run_bench(command, run, out, timeout, netlist_run):
    log_path = os.path.join(out, f"{run}.log")
    print(f"Running +test={run}")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + [f"+test={run}"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the {run} run took more than {timeout} s; see {log_path}")
    seconds = time.monotonic() - start
    with open(log_path) as stream:
        text = stream.read()
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", text, re.M)
        errors = re.findall(r"^.*\b[Ee]rror\b.*$", text, re.M)
        reason = failure.group() if failure else errors[0] if errors else f"exit status {result.returncode}"
        raise netlist.ReadError(f"the {run} run did not pass, so its enables prove nothing: {reason}; see {log_path}")
    print(f"{run}: BENCH PASS in {seconds:.1f} s")

    # Read the count of each macro, in the monitor's order
    after = re.search(r"^SRAMS (\d+) cycles after initialisation$", text, re.M)
    enabled = re.findall(r"^SRAM (\d+) (.+?): enabled in (\d+) cycles after initialisation \(first at cycle "
                         r"(-?\d+)\), (\d+) before$", text, re.M)
    unknown = re.findall(r"^SRAM (\d+) (.+?): unknown in (\d+) cycles after initialisation \(first at cycle "
                         r"(-?\d+)\)$", text, re.M)
    order = [str(index) for index in range(len(MACROS))]
    complete = after is not None and [row[0] for row in enabled] == order
    if netlist_run:
        scan = re.search(r"^SCAN scan_en or scan_in away from 0 in (\d+) of (\d+) cycles$", text, re.M)
        complete = complete and [row[0] for row in unknown] == order and scan is not None
    if not complete:
        raise netlist.ReadError(f"the {run} run printed no complete count of the enables; see {log_path}")
    rows = []
    for index, (_, name, working, first, before) in enumerate(enabled):
        row = {"name": name, "working": int(working), "first": int(first), "before": int(before)}
        if netlist_run:
            row["unknown"] = int(unknown[index][2])
            row["first_unknown"] = int(unknown[index][3])
        rows.append(row)
    counts = {"cycles": int(after.group(1)), "rows": rows, "seconds": seconds}
    if netlist_run:
        counts["scan_active"] = int(scan.group(1))
        counts["scan_cycles"] = int(scan.group(2))
    return counts


# Judge one run
def judge(run, counts):
    passed = True
    print(f"{run}: {counts['cycles']} cycles after initialisation")
    if counts["cycles"] == 0:
        print(f"  the {run} run never finished initialisation")
        passed = False
    if "scan_active" in counts:
        if counts["scan_active"] or counts["scan_cycles"] == 0:
            print(f"  scan_en or scan_in left 0 in {counts['scan_active']} of {counts['scan_cycles']} cycles")
            passed = False
        else:
            print(f"  scan_en and scan_in held at 0 in all {counts['scan_cycles']} cycles")
    for index, row in enumerate(counts["rows"]):
        lane = index // MACROS_PER_LANE if index < LANES * MACROS_PER_LANE else None
        unknown = row.get("unknown", 0)
        if lane in EXPECTED[run]["idle"]:
            if row["working"]:
                state = f"FAULT, first at cycle {row['first']}"
            elif unknown:
                state = f"FAULT, unknown first at cycle {row['first_unknown']}"
            else:
                state = "ok"
            passed = passed and row["working"] == 0 and unknown == 0
        else:
            state = "busy lane" if lane is not None else "shared"
        shown = f", unknown in {unknown:5d}" if "unknown" in row else ""
        print(f"  {row['name']:22s} enabled in {row['working']:6d} cycles after and {row['before']:4d} during "
              f"initialisation{shown}  {state}")
    for lane in EXPECTED[run]["busy"]:
        used = sum(counts["rows"][index]["working"]
                   for index in range(lane * MACROS_PER_LANE, (lane + 1) * MACROS_PER_LANE))
        if used == 0:
            print(f"  lane {lane} never enabled a macro, so the {run} run did not load it")
            passed = False
    return passed


# Build the bench on the RTL with the monitor on top
def build_rtl(arguments, design):
    sources = [os.path.join(arguments.source_dir, name) for name in design["files"]]
    benches = design["bench"]["files"] + [RTL_MONITOR]
    models = sorted(glob.glob("tb/models/*.sv"))
    for path in sources + benches + models:
        if not os.path.isfile(path):
            raise netlist.ReadError(f"{path} does not exist")
    build = os.path.abspath(os.path.join(arguments.out, "obj"))
    os.makedirs(build, exist_ok=True)
    command = arguments.bench_builder.split() + ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "idle_srams_tb", "-Mdir", build, "-j", str(arguments.jobs),
               "-o", "idle_srams_tb"] + sources + models + benches
    print(f"Building the bench: {len(sources)} sources, {len(models)} models, {len(benches)} bench files")
    log_path = os.path.join(arguments.out, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the build took more than {arguments.timeout} s; see {log_path}")
    program = os.path.join(build, "idle_srams_tb")
    if result.returncode != 0 or not os.path.isfile(program):
        raise netlist.ReadError(f"the build failed; see {log_path}")
    return [program]


# Prepare the netlist's simulation: cell models, macro models and file list
# The kit's cell models include the clock gate, so tb/models gives only the
# SRAM models here.
def prepare_netlist(arguments, design_json):
    if not arguments.simulator:
        raise netlist.ReadError("--netlist needs --simulator")
    benches = design_json["bench"]["files"] + [NETLIST_MONITOR]
    macro_models = sorted(glob.glob("tb/models/fakeram*.sv"))
    for path in benches + macro_models:
        if not os.path.isfile(path):
            raise netlist.ReadError(f"{path} does not exist")
    if not macro_models:
        raise netlist.ReadError("tb/models holds no SRAM model")

    # Read the netlist and find the probed pins
    print(f"Reading {arguments.netlist}")
    design = netlist.read_verilog(arguments.netlist)
    if design.top != design_json["top"]:
        raise netlist.ReadError(f"{arguments.netlist} holds module {design.top}, not {design_json['top']}")
    scan_flops = sum(1 for cell in design.instances.values() if scan_chains.SCAN_FLOP.match(cell.master))
    print(f"{len(design.instances)} instances, {scan_flops} scan flops")
    for port in ("scan_en", "scan_in"):
        if design.ports.get(port) != "input":
            raise netlist.ReadError(f"{arguments.netlist} has no input {port}, which the bench holds at 0")
    for name in MACROS:
        cell = design.instances.get(name)
        if cell is None or not cell.master.startswith("fakeram"):
            raise netlist.ReadError(f"{arguments.netlist} has no macro instance {name}")
        if not cell.pins.get("ce_in"):
            raise netlist.ReadError(f"macro {name} has no net on ce_in")
        print(f"  {name} ({cell.master}): ce_in on {' '.join(cell.pins['ce_in'])}")

    # Write the cell models and the file list
    models, flavours = scan_chains.prepare_models(design, arguments.out)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        for path in models + macro_models + [arguments.netlist] + benches:
            stream.write(os.path.abspath(path) + "\n")
    print(f"Cell models of flavours {', '.join(flavours)}; SRAMs from {', '.join(macro_models)}")
    top = os.path.splitext(os.path.basename(NETLIST_MONITOR))[0]
    command = shlex.split(arguments.simulator.format(files=file_list, top=top, seed=arguments.seed))
    print(f"Simulating with: {' '.join(command)}")
    return command


# Seen to fail: idle_srams.py --source-dir COPY, where COPY's jq_sram_256x256.sv enables the macro while addr[7] is 0
# Seen to fail: idle_srams.py --netlist COPY, where COPY of the synthesised netlist ties ce_in of lane 2's hash bank B
# to 1'b1 (both runs pass the bench; the macro counts as enabled from cycle 268 on), or to 1'bx (counted unknown),
# and where COPY of the final netlist ties ce_in of lane 1's even window to 1'b1
def check():
    parser = argparse.ArgumentParser(description="Check that idle lanes keep their SRAMs disabled.")
    parser.add_argument("--source-dir", default=".", help="folder that holds the files that design.json lists")
    parser.add_argument("--netlist", help="flat netlist to check instead of the RTL, scan ports included")
    parser.add_argument("--simulator",
                        help="four-state simulator command for a netlist, with {files}, {top} and {seed} in it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/checks/idle_srams")
    parser.add_argument("--bench-builder", help="command that builds the RTL bench into a binary; needed without --netlist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for each run")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the bench's runs
    with open("design.json") as stream:
        design_json = json.load(stream)
    for run in EXPECTED:
        if f"+test={run}" not in design_json["bench"]["plusargs"]:
            raise netlist.ReadError(f"design.json lists no bench run +test={run}")

    # Build or prepare the simulation
    if arguments.netlist:
        command = prepare_netlist(arguments, design_json)
    elif arguments.bench_builder:
        command = build_rtl(arguments, design_json)
    else:
        raise netlist.ReadError("the RTL check needs --bench-builder")

    # Run and judge each workload
    passed = True
    for run in EXPECTED:
        counts = run_bench(command, run, arguments.out, arguments.timeout, bool(arguments.netlist))
        passed = judge(run, counts) and passed
    where = f"in {arguments.netlist}" if arguments.netlist else "in the RTL"
    if passed:
        return True, (f"no macro of an idle lane was enabled after initialisation {where} "
                      f"(lanes 1 and 2 in one_lane, all in idle)")
    return False, (f"a macro of an idle lane was enabled or unknown after initialisation {where}, the scan inputs "
                   f"left 0, or a run did not load its lane")


if __name__ == "__main__":
    verdict.run("idle_srams", check)
