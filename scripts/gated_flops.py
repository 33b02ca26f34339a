#!/usr/bin/env python3
# Share of flops behind clock gates

import argparse
import collections
import re

import netlist
import verdict

TARGET_PCT = 90.0
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
TIE_HIGH = re.compile(r"^TIEHI")


# Group an instance by its first two levels of hierarchy
def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "(top)"
    return ".".join(levels[:2]) if len(levels) > 2 else levels[0]


# Tell whether a clock gate's enable is tied high
def enable_tied_high(connectivity, gate):
    net = connectivity.net_of(gate.name, "ENA")
    if net is None:
        return False
    if net == "1'b1":
        return True
    source = connectivity.driver.get(net)
    if source is None or source[0] == "port":
        return False
    return bool(TIE_HIGH.match(connectivity.netlist.instances[source[0]].master))


# Follow a clock pin back through buffers to what drives it
def clock_source(connectivity, flop):
    net = connectivity.net_of(flop.name, "CLK")
    for _ in range(200):
        if net is None:
            return "unconnected"
        if net.startswith("1'b"):
            return "a constant"
        source = connectivity.driver.get(net)
        if source is None:
            return "an undriven net"
        if source[0] == "port":
            return f"port {source[1]}"
        cell = connectivity.netlist.instances[source[0]]
        if GATE.match(cell.master) and source[1] == "GCLK":
            if enable_tied_high(connectivity, cell):
                return "a clock gate whose enable is tied high"
            return "gate"
        if BUFFER.match(cell.master) and source[1] == "Y":
            net = connectivity.net_of(cell.name, "A")
            continue
        return f"an output of {cell.master}"
    return "a buffer chain over 200 cells long"


# Seen to fail: gated_flops.py on a copy of the synthesised netlist whose ENA pins sed tied to 1'b1
def check():
    parser = argparse.ArgumentParser(description="Count the flops whose clock comes from a clock gate.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="least share in percent")
    arguments = parser.parse_args()

    # Read the netlist and the kit's pin directions
    print(f"Reading {arguments.netlist}")
    design = netlist.read_verilog(arguments.netlist)
    connectivity = netlist.Connectivity(design, netlist.read_lef(netlist.kit_lefs()))
    flops = [cell for cell in design.instances.values() if FLOP.match(cell.master)]
    latches = [cell for cell in design.instances.values() if LATCH.match(cell.master)]
    gates = [cell for cell in design.instances.values() if GATE.match(cell.master)]
    print(f"{len(design.instances)} instances: {len(flops)} flops, {len(latches)} latches, {len(gates)} clock gates")
    if not flops:
        raise netlist.ReadError(f"{arguments.netlist} holds no flop")
    for cell in flops:
        if "CLK" not in cell.pins:
            raise netlist.ReadError(f"flop {cell.name} ({cell.master}) has no CLK connection")

    # Trace each flop's clock
    sources = collections.Counter()
    ungated_units = collections.Counter()
    gated = 0
    for cell in flops:
        source = clock_source(connectivity, cell)
        if source == "gate":
            gated += 1
        else:
            sources[source] += 1
            ungated_units[unit_of(cell.name)] += 1
    share = 100.0 * gated / len(flops)

    # Report what keeps flops off the gates
    print(f"Flops clocked through a clock gate and buffers only: {gated} of {len(flops)}")
    if sources:
        print("Flops without a gate, by the source of their clock:")
        for source, count in sources.most_common():
            print(f"  {count:7d}  {source}")
        print("Flops without a gate, by unit (largest ten):")
        for unit, count in ungated_units.most_common(10):
            print(f"  {count:7d}  {unit}")
    if latches:
        print(f"Latches, not counted among the flops: {len(latches)}")

    text = f"{share:.1f}% of {len(flops)} flops are behind clock gates (target at least {arguments.target:g}%)"
    return share >= arguments.target, text


if __name__ == "__main__":
    verdict.run("gated_flops", check)
