#!/usr/bin/env python3
# Scan chain trace and shift simulation of a stitched netlist

import argparse
import glob
import os
import random
import re
import shlex
import subprocess

import netlist
import verdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOURS = ("L", "SL", "R")
EXTRA_CYCLES = 1024


# Follow one chain back from its scan output to its scan input
def trace_chain(connectivity, chain):
    net = connectivity.find(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("1'b"):
            return None, f"reaches the constant {net}", flops, inversions
        source = connectivity.driver.get(net)
        if source is None:
            return None, f"reaches the undriven net {net}", flops, inversions
        if source[0] == "port":
            if source[1] == f"scan_in[{chain}]":
                flops.reverse()
                return flops, None, flops, inversions
            return None, f"reaches the port {source[1]}", flops, inversions
        cell = connectivity.netlist.instances[source[0]]
        if cell.name in seen:
            return None, f"loops at {cell.name}", flops, inversions
        seen.add(cell.name)
        if SCAN_FLOP.match(cell.master) and source[1] == "QN":
            flops.append(cell.name)
            inversions += 1
            net = connectivity.net_of(cell.name, "SI")
        elif BUFFER.match(cell.master) and source[1] == "Y":
            net = connectivity.net_of(cell.name, "A")
        elif INVERTER.match(cell.master) and source[1] == "Y":
            inversions += 1
            net = connectivity.net_of(cell.name, "A")
        else:
            return None, f"reaches pin {source[1]} of {cell.name} ({cell.master})", flops, inversions
        if net is None:
            return None, f"reaches an unconnected input of {cell.name}", flops, inversions


# Copy the kit's cell models under the names of each flavour in use
# The kit ships functional models for RVT only; LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed.
def prepare_models(design, out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise netlist.ReadError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    originals = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    for path in originals:
        if not os.path.isfile(path):
            raise netlist.ReadError(f"{path} does not exist")
    used = {match.group(1) for cell in design.instances.values()
            if (match := re.search(r"_ASAP7_75t_(L|SL|R)$", cell.master))}
    models = []
    for flavour in FLAVOURS:
        if flavour not in used:
            continue
        for path in originals:
            with open(path) as stream:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", stream.read())
            copy = os.path.join(out, "models", f"{flavour}_{os.path.basename(path)}")
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as stream:
                stream.write(text)
            models.append(copy)
    return models, sorted(used)


# Find the delay and polarity at which the input pattern leaves the chain
def measure(samples, pattern, chain, least_compared):
    edges = len(samples)
    bit_in = [(value >> chain) & 1 for value in pattern]
    bit_out = [sample[chain] for sample in samples]
    first_known = next((index + 1 for index, value in enumerate(bit_out) if value in "01"), None)
    for delay in range(1, edges - least_compared + 2):
        for polarity in (0, 1):
            if all(bit_out[edge - 1] == str(bit_in[edge - delay] ^ polarity) for edge in range(delay, edges + 1)):
                return delay, polarity, first_known
    return None, None, first_known


# Seen to fail: scan_chains.py on a copy of the netlist with the SI pin of flop 1501 of chain 3 tied to 1'b0
def check():
    parser = argparse.ArgumentParser(description="Trace and simulate the scan chains of a stitched netlist.")
    parser.add_argument("netlist", help="flat Verilog netlist with the chains stitched")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command for a netlist, with {files}, {top} and {seed} in it")
    parser.add_argument("--out", default="build/checks/scan_chains")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--top", default="scan_shift_tb")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlist
    print(f"Reading {arguments.netlist}")
    design = netlist.read_verilog(arguments.netlist)
    connectivity = netlist.Connectivity(design, netlist.read_lef(netlist.kit_lefs()))
    scan_flops = {cell.name for cell in design.instances.values() if SCAN_FLOP.match(cell.master)}
    print(f"{len(design.instances)} instances, {len(scan_flops)} scan flops")

    # Trace every chain in the netlist
    passed = True
    expected = {}
    on_chains = []
    for chain in range(CHAINS):
        flops, fault, partial, inversions = trace_chain(connectivity, chain)
        if fault:
            print(f"chain {chain}: traced back from scan_out[{chain}] over {len(partial)} flops, then {fault}")
            passed = False
            continue
        expected[chain] = (len(flops), inversions % 2)
        on_chains += flops
        print(f"chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}], "
              f"{inversions} inversions")
    repeated = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    if repeated:
        print(f"{repeated} flops lie on more than one chain")
        passed = False
    if missing and len(expected) == CHAINS:
        print(f"{len(missing)} scan flops lie on no chain, among them {sorted(missing)[0]}")
        passed = False
    if len(expected) == CHAINS and not missing and not repeated:
        print(f"every one of the {len(scan_flops)} scan flops lies on exactly one chain")

    # Write the models, the file list and the pattern
    models, flavours = prepare_models(design, arguments.out)
    macro_models = sorted(glob.glob("tb/models/fakeram*.sv"))
    if not macro_models:
        raise netlist.ReadError("tb/models holds no SRAM model")
    longest = max([length for length, _ in expected.values()] + [len(scan_flops) // CHAINS])
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = [generator.randrange(256) for _ in range(cycles)]
    pattern_path = os.path.abspath(os.path.join(arguments.out, "pattern.hex"))
    with open(pattern_path, "w") as stream:
        stream.write("".join(f"{value:02x}\n" for value in pattern))
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        for path in models + macro_models + [arguments.netlist, arguments.bench]:
            stream.write(os.path.abspath(path) + "\n")
    print(f"Cell models of flavours {', '.join(flavours)}; SRAMs from {', '.join(macro_models)}")

    # Shift the pattern through all chains at once
    command = shlex.split(arguments.simulator.format(files=file_list, top=arguments.top, seed=1))
    command += [f"+pattern={pattern_path}", f"+cycles={cycles}"]
    log_path = os.path.join(arguments.out, "shift.log")
    print(f"Shifting {cycles} cycles: {' '.join(command)}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise netlist.ReadError(f"the shift simulation ran past {arguments.timeout} s; see {log_path}")
    with open(log_path) as stream:
        log_text = stream.read()
    samples = {int(edge): bits for edge, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]{8})$", log_text, re.M)}
    if result.returncode != 0 or "SHIFT done" not in log_text or sorted(samples) != list(range(1, cycles + 1)):
        raise netlist.ReadError(f"the shift simulation did not finish (exit status {result.returncode}, "
                                f"{len(samples)} of {cycles} samples); see {log_path}")

    # Index each sample by chain, since it prints scan_out[7] first
    ordered = [samples[edge].lower()[::-1] for edge in range(1, cycles + 1)]

    # Compare what leaves each chain with what entered it
    for chain in range(CHAINS):
        delay, polarity, first_known = measure(ordered, pattern, chain, EXTRA_CYCLES // 2)
        if delay is None:
            print(f"chain {chain}: the pattern never leaves scan_out[{chain}] intact "
                  f"(output first known after edge {first_known})")
            passed = False
            continue
        shown = "inverted" if polarity else "unchanged"
        text = (f"chain {chain}: the pattern leaves {shown} after {delay} edges, compared over "
                f"{cycles - delay + 1} bits; output first known after edge {first_known}")
        if chain in expected and expected[chain] != (delay, polarity):
            length, parity = expected[chain]
            text += f"; the netlist gives {length} flops and {'odd' if parity else 'even'} inversions"
            passed = False
        print(text)

    lengths = sorted(length for length, _ in expected.values())
    if passed:
        return True, (f"{CHAINS} chains of {lengths[0]} to {lengths[-1]} flops shift the pattern through, "
                      f"{len(scan_flops)} scan flops in all")
    return False, "a chain is broken, misordered or leaves flops out"


if __name__ == "__main__":
    verdict.run("scan_chains", check)
