#!/usr/bin/env python3
# Feed points of the IR drop analysis against the grid that the layout holds
#
# The grid stage lists the points where each bump meets its own net's M8 and
# M9 straps (reports/bump_sources.toml). The sign-off configuration must give
# the same points as [power.sources], or its drop is that of another grid.

import argparse
import tomllib

import netlist
import verdict

# Points closer than this (um) count as the same point
TOLERANCE_UM = 0.0015


# Read the [power.sources] table of a TOML file as sorted points per net
def read_sources(path):
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise netlist.ReadError(f"{path} is not TOML: {error}")
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise netlist.ReadError(f"{path} has no [power.sources] table")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise netlist.ReadError(f"{path} gives net {net} no list of points")
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                raise netlist.ReadError(f"{path} has a point of {net} that is not [layer, x, y]: {entry}")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
        points[net].sort()
    return points


# Tell whether two sorted lists of points are the same within the tolerance
def same_points(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, x_a, y_a), (layer_b, x_b, y_b) in zip(first, second):
        if layer_a != layer_b or abs(x_a - x_b) > TOLERANCE_UM or abs(y_a - y_b) > TOLERANCE_UM:
            return False
    return True


# Seen to fail: bump_sources.py with a copy of the configuration whose first VDD point moved by 0.1 um
def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configuration", help="sign-off configuration (TOML)")
    parser.add_argument("grid_report", help="bump_sources.toml written by the grid stage")
    arguments = parser.parse_args()

    configured = read_sources(arguments.configuration)
    built = read_sources(arguments.grid_report)
    notes = []
    passed = True
    for net in sorted(set(configured) | set(built)):
        if net not in configured or net not in built:
            passed = False
            notes.append(f"{net} is only in {arguments.configuration if net in configured else arguments.grid_report}")
            continue
        if same_points(configured[net], built[net]):
            notes.append(f"{net} {len(built[net])} points agree")
        else:
            passed = False
            missing = len(set(built[net]) - set(configured[net]))
            notes.append(f"{net} differs ({len(configured[net])} configured, {len(built[net])} in the grid, "
                         f"{missing} of the grid's points not configured)")
    return passed, "; ".join(notes)


if __name__ == "__main__":
    verdict.run("bump_sources", check)
