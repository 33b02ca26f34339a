"""Timing abstract against the flat block

For each corner and mode, scripts/abstract_timing.tcl writes the slacks of
each functional port in the flat timing (flat.txt) and at the block's pins in
a top that instances its Liberty view (model.txt). This script takes the worst
setup and hold slack of each port group on both sides and fails when they
differ by more than the group's margin in any corner or mode.

The margin of a group is the Liberty interpolation error of its pins plus
5 ps. The interpolation error is estimated from the model's own tables: the
largest distance of a table point from the straight line through its two
neighbours, over the points that the ports use (slews up to 80 ps, loads up
to 50 fF). A table of steady curvature strays from the straight line between
two neighbouring points by no more than that distance, so the estimate bounds
the error. The 5 ps cover what one cell merges: it keeps one arc per pin and
clock edge for all the paths behind the pin, it gives each pin one lumped
capacitance where the flat timing sees the resistance of the wire behind the
pin (the tck driver's delay grows by 4 ps), and it cannot know which inputs
switch together, which the timer warns of as STA-3792.

The same estimate holds at TT and FF. There the interpolation error of the
port groups is 0.69 to 1.82 ps (TT) and 0.37 to 1.69 ps (FF), against 0.72 to
2.15 ps at SS, and the largest difference of any row is 2.88 ps (TAP outputs
hold at TT), within the 5 ps alone. The input slews at the ports reach 45 ps
at SS, 31 ps at TT and 23 ps at FF in the flat timing, and the loads are the
same at every corner, so the reach of the tables above covers all three.

Seen to fail: with build/views/joaquinite_fast.lib given as the slow Liberty,
every row failed, with differences of 12.3 to 244.2 ps against margins of 5.4
to 6.7 ps.
Seen to fail at FF: with build/views/joaquinite_slow.lib given as the fast
Liberty, all 24 rows of the fast corner failed, with differences of 12.20 to
244.52 ps against margins of 5.72 to 7.15 ps.
"""

import argparse
import re
import sys

GROUPS = [
    ("ingress", "ingress inputs"),
    ("in_ready", "in_ready"),
    ("egress", "egress outputs"),
    ("out_credit", "out_credit"),
    ("tap_in", "TAP inputs"),
    ("tap_out", "TAP outputs"),
]
CHECKS = [("slack_max", "setup"), ("slack_min", "hold")]
EXTRA_PS = 5.0
SLEW_REACH_PS = 80.0
LOAD_REACH_FF = 50.0
AXIS_REACH = {
    "related_pin_transition": SLEW_REACH_PS,
    "constrained_pin_transition": SLEW_REACH_PS,
    "input_net_transition": SLEW_REACH_PS,
    "total_output_net_capacitance": LOAD_REACH_FF,
}


def read_fields(path):
    """Read 'port key value' lines into a dictionary per port."""
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise SystemExit(f"FAIL: unparsed line {number} of {path}: {line.strip()}")
            ports.setdefault(words[0], {})[words[1]] = words[2]
    return ports


def read_templates(text):
    """Read the variables and indices of each table template."""
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indices = {
            axis: [float(value) for value in values.split(",")]
            for axis, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)
        }
        templates[match.group(1)] = (variables, indices)
    return templates


def chord_distance(index, values, reach):
    """Largest distance of a point from the line through its neighbours."""
    worst = 0.0
    for point in range(1, len(index) - 1):
        if index[point + 1] > reach:
            break
        span = index[point + 1] - index[point - 1]
        line = values[point - 1] + (values[point + 1] - values[point - 1]) * (index[point] - index[point - 1]) / span
        worst = max(worst, abs(values[point] - line))
    return worst


def interpolation_errors(path, cell):
    """Estimate the interpolation error of each pin's tables."""
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise SystemExit(f"FAIL: {path} has no cell {cell}")
    errors = {}
    for block in re.split(r'\n\s*pin\("', text[start:])[1:]:
        name = block[: block.index('"')]
        worst = 0.0
        for template, rows_text in re.findall(r"\w+\((\w+)\)\s*\{\s*values\(([^;]*)\);", block):
            if template == "scalar":
                continue
            variables, indices = templates[template]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows_text)]
            if len(rows) == 1:
                worst = max(worst, chord_distance(indices["1"], rows[0], AXIS_REACH[variables["1"]]))
                continue
            for row in rows:
                worst = max(worst, chord_distance(indices["2"], row, AXIS_REACH[variables["2"]]))
            for column in zip(*rows):
                worst = max(worst, chord_distance(indices["1"], column, AXIS_REACH[variables["1"]]))
        errors[name] = worst
    return errors


def compare(corner, mode, folder, liberty, cell):
    """Compare one corner and mode, returning its rows and failures."""
    flat_path = f"{folder}/flat.txt"
    model_path = f"{folder}/model.txt"
    flat = read_fields(flat_path)
    model = read_fields(model_path)
    errors = interpolation_errors(liberty, cell)
    print(f"{corner} {mode}: comparing {len(flat)} ports of {flat_path} with {model_path} ({liberty})")

    # Take the worst slack of each group on each side
    rows = []
    failed = []
    for group, label in GROUPS:
        ports = [name for name, fields in flat.items() if fields.get("group") == group]
        if not ports:
            failed.append(f"{corner} {mode} {label}: no ports in {flat_path}")
            continue
        missing = [name for name in ports if name not in errors]
        if missing:
            failed.append(f"{corner} {mode} {label}: {missing[0]} is not a pin of {cell} in {liberty}")
            continue
        margin = max(errors[name] for name in ports) + EXTRA_PS
        for key, check in CHECKS:
            try:
                flat_slack = min(float(flat[name][key]) for name in ports)
                model_slack = min(float(model[name][key]) for name in ports)
            except (KeyError, ValueError) as error:
                failed.append(f"{corner} {mode} {label} {check}: no slack ({error})")
                continue
            difference = model_slack - flat_slack
            verdict = "PASS" if abs(difference) <= margin else "FAIL"
            rows.append((corner, mode, label, check, len(ports), flat_slack, model_slack, difference, margin, verdict))
            if verdict != "PASS":
                failed.append(f"{corner} {mode} {label} {check}: difference {difference:.2f} ps beyond {margin:.2f} ps")
    return rows, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument(
        "--run", nargs=4, action="append", required=True, metavar=("CORNER", "MODE", "FOLDER", "LIBERTY"),
        help="a corner and mode, the folder of its flat.txt and model.txt, and the Liberty view that the top used",
    )
    parser.add_argument("--cell", default="joaquinite")
    args = parser.parse_args()

    # Compare each corner and mode
    rows = []
    failed = []
    for corner, mode, folder, liberty in args.run:
        run_rows, run_failed = compare(corner, mode, folder, liberty, args.cell)
        rows += run_rows
        failed += run_failed

    # Print the table
    print(f"{'corner':<8} {'mode':<6} {'group':<15} {'check':<6} {'ports':>5} {'flat ps':>10} {'abstract ps':>12} "
          f"{'difference ps':>14} {'margin ps':>10}")
    for corner, mode, label, check, count, flat_slack, model_slack, difference, margin, verdict in rows:
        print(f"{corner:<8} {mode:<6} {label:<15} {check:<6} {count:>5} {flat_slack:>10.2f} {model_slack:>12.2f} "
              f"{difference:>14.2f} {margin:>10.2f} {verdict}")
    if failed:
        for reason in failed:
            print(f"FAIL: {reason}")
        return 1
    print(f"PASS: all {len(rows)} rows have the abstract slack within the margin of the flat slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
