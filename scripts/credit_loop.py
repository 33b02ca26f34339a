#!/usr/bin/env python3
# Credit loop that eight credits cover at the rated throughput

import argparse
import concurrent.futures
import glob
import json
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_vectors import HEADER, flow_beats, rotate, simulate  # noqa: E402

BENCH = "tests/credit_loop_tb.sv"
FLOWS = list(range(0x10, 0x1C))
FLOW_BYTES = 8192
SIZES = [16, 32, 64, 128, 1024, 4096]
DATA = {"low": (0, 143), "random": (0, 255), "high": (144, 255)}
PROMPT_LOOP = 4
FIXED_LOOP = 40
OUT_CREDITS = 8
RATED = 2.85
SEED = 7
RUN_SECONDS = 600

# Records that the bench holds
IN_DEPTH = 16384
OUT_DEPTH = 262144


class RunError(Exception):
    pass


# Write the beats of one workload and the model's output for them
def write_vectors(out, size, data):
    low, high = DATA[data]
    generator = random.Random(f"{SEED} {size} {data}")
    streams = []
    for flow in FLOWS:
        messages = [bytes(generator.randint(low, high) for _ in range(size)) for _ in range(FLOW_BYTES // size)]
        streams.append(flow_beats(flow, messages))
    _, in_lines, out_lines = simulate(rotate(streams))
    if len(in_lines) > IN_DEPTH or len(out_lines) > OUT_DEPTH:
        raise RunError(f"{size}-byte messages of {data} bytes need more records than the bench holds")
    name = f"{data}_{size}"
    in_path = os.path.join(out, f"{name}_in.hex")
    out_path = os.path.join(out, f"{name}_out.hex")
    with open(in_path, "w") as stream:
        stream.write("\n".join([HEADER] + in_lines) + "\n")
    with open(out_path, "w") as stream:
        stream.write("\n".join([HEADER] + out_lines) + "\n")
    return {"name": name, "size": size, "data": data, "in": in_path, "out": out_path,
            "output_bytes": len(out_lines) - 1}


# Build the bench on the RTL that design.json lists
def build(arguments, design):
    sources = [os.path.join(arguments.source_dir, name) for name in design["files"]]
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    bench = os.path.join(ROOT, BENCH)
    for path in sources + models + [bench]:
        if not os.path.isfile(path):
            raise RunError(f"{path} does not exist")
    folder = os.path.abspath(os.path.join(arguments.out, "obj"))
    os.makedirs(folder, exist_ok=True)
    command = arguments.bench_builder.split() + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "credit_loop_tb", "-Mdir", folder, "-j", str(arguments.jobs), "-o", "credit_loop_tb",
    ] + sources + models + [bench]
    print(f"Building the bench: {len(sources)} sources, {len(models)} models")
    log_path = os.path.join(arguments.out, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    program = os.path.join(folder, "credit_loop_tb")
    if result.returncode != 0 or not os.path.isfile(program):
        raise RunError(f"the build failed; see {log_path}")
    return program


# Run one workload at one credit loop and read its figures
def run(program, out, workload, loop):
    log_path = os.path.join(out, f"{workload['name']}_loop{loop}.log")
    command = [program, f"+in={workload['in']}", f"+out={workload['out']}", f"+loop={loop}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise RunError(f"{workload['name']} at a loop of {loop} cycles took more than {RUN_SECONDS} s; see {log_path}")
    with open(log_path) as stream:
        text = stream.read()
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        raise RunError(f"{workload['name']} at a loop of {loop} cycles did not pass; see {log_path}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    return {"bytes": float(figures["bytes_per_cycle"]), "beats": float(figures["beats_per_cycle"]),
            "outstanding": int(figures["most_beats_outstanding"])}


# Find the longest loop at which the workload still reaches the rated throughput
def longest_loop(program, out, workload, prompt):
    beats_per_byte = prompt["beats"] / prompt["bytes"]
    loop = max(PROMPT_LOOP, math.floor(OUT_CREDITS / (RATED * beats_per_byte)))
    tried = {}
    while True:
        if loop not in tried:
            tried[loop] = run(program, out, workload, loop)
        if tried[loop]["bytes"] >= RATED:
            if loop + 1 in tried and tried[loop + 1]["bytes"] < RATED:
                return loop, tried
            loop += 1
        else:
            if loop - 1 in tried and tried[loop - 1]["bytes"] >= RATED:
                return loop - 1, tried
            loop -= 1
            if loop < PROMPT_LOOP:
                return None, tried


def measure(program, out, workload):
    start = time.monotonic()
    prompt = run(program, out, workload, PROMPT_LOOP)
    fixed = run(program, out, workload, FIXED_LOOP)
    longest, tried = longest_loop(program, out, workload, prompt)
    label = f"{workload['data']:6s} {workload['size']:5d} bytes"
    print(f"{label}: prompt {prompt['bytes']:.3f} bytes and {prompt['beats']:.3f} beats a cycle, "
          f"loop {FIXED_LOOP} {fixed['bytes']:.3f} bytes, longest loop at {RATED} bytes {longest} "
          f"(tried {sorted(tried)}) in {time.monotonic() - start:.0f} s", flush=True)
    return {"prompt": prompt, "fixed": fixed, "longest": longest,
            "tried": {loop: figures["bytes"] for loop, figures in sorted(tried.items())}}


def main():
    parser = argparse.ArgumentParser(description="Measure the credit loop that eight credits cover.")
    parser.add_argument("--source-dir", default=ROOT, help="folder that holds the files that design.json lists")
    parser.add_argument("--bench-builder", default="verilator")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "credit_loop"))
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)

    # Write the vectors and build the bench
    print(f"Writing vectors: {len(FLOWS)} flows rotated one beat at a time, {FLOW_BYTES} bytes each")
    workloads = [write_vectors(arguments.out, size, data) for data in DATA for size in SIZES]
    try:
        program = build(arguments, design)
    except RunError as failure:
        print(f"FAIL: {failure}")
        return 1

    # Run every workload
    print(f"Running {len(workloads)} workloads on {arguments.jobs} jobs")
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {workload["name"]: pool.submit(measure, program, arguments.out, workload) for workload in workloads}
        try:
            results = {name: future.result() for name, future in futures.items()}
        except RunError as failure:
            print(f"FAIL: {failure}")
            return 1

    # Print the table
    lines = [f"Credit loop: {len(FLOWS)} flows rotated one beat at a time, {FLOW_BYTES} bytes a flow, "
             f"{OUT_CREDITS} credits, figures from the middle half of the input",
             f"{'Bytes':8s} {'Size':>5s} {'Prompt B/c':>10s} {'Prompt beats/c':>14s} "
             f"{'Loop 40 B/c':>11s} {'Longest loop at 2.85':>20s}"]
    for workload in workloads:
        result = results[workload["name"]]
        low, high = DATA[workload["data"]]
        lines.append(f"{low:3d}-{high:3d}  {workload['size']:5d} {result['prompt']['bytes']:10.3f} "
                     f"{result['prompt']['beats']:14.3f} {result['fixed']['bytes']:11.3f} "
                     f"{str(result['longest']):>20s}")
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "credit_loop.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "credit_loop.json"), "w") as stream:
        json.dump(results, stream, indent=1)
    print("PASS: every run passed its check against the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
