#!/usr/bin/env python3
# Threshold-voltage mix of the standard cells

import argparse
import collections

import netlist
import verdict

TARGET_PCT = 35.0
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def flavour_of(master):
    for suffix, flavour in FLAVOURS:
        if master.endswith(suffix):
            return flavour
    return None


# Seen to fail: vt_mix.py on a copy of the placed DEF with every SDFHx1 and INVx1 cell changed to its _SL twin
def check():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the instances and the kit's cell classes
    print(f"Reading {arguments.design}")
    if arguments.design.endswith(".def") or arguments.design.endswith(".def.gz"):
        masters_of = netlist.read_def_components(arguments.design)
    else:
        masters_of = {name: cell.master for name, cell in netlist.read_verilog(arguments.design).instances.items()}
    views = netlist.read_lef(netlist.kit_lefs())

    # Sort the instances
    # Taps, fill and decap carry no logic and are left out, as in the
    # sign-off's count of placed cells.
    counts = collections.Counter()
    macros = 0
    physical = 0
    unknown = set()
    for name, master in masters_of.items():
        view = views.get(master)
        if view is None:
            raise netlist.ReadError(f"no LEF view of {master} (instance {name})")
        if view.is_block():
            macros += 1
            continue
        if view.is_physical():
            physical += 1
            continue
        flavour = flavour_of(master)
        if flavour is None:
            unknown.add(master)
            continue
        counts[flavour] += 1
    if unknown:
        raise netlist.ReadError(f"cells of no known threshold voltage: {', '.join(sorted(unknown))}")
    total = sum(counts.values())
    if total == 0:
        raise netlist.ReadError(f"{arguments.design} holds no standard cell")

    # Report the mix
    print(f"{len(masters_of)} instances: {macros} macros, {physical} taps, fill and decap, {total} standard cells")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    text = f"SLVT on {share:.1f}% of {total} standard cells (target at most {arguments.target:g}%)"
    return share <= arguments.target, text


if __name__ == "__main__":
    verdict.run("vt_mix", check)
