#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_arcs.py   Ranges of the scan arcs in the shift models
# ------------------------------------------------------------------
"""Print, per corner, the range of the scan_in setup and hold arcs and of
the scan_out clock-to-output arcs over the ten chains, read at one input
transition and one output load.

usage: scan_arcs.py VIEWS_DIR [TRANSITION_NS LOAD_PF]
"""

import re
import sys
from bisect import bisect_right
from pathlib import Path


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(templates, table, point_of):
    name = re.match(r"\s*\(\s*(\w+)\s*\)", table).group(1)
    variables, axes = templates[name]
    own = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", table)
    for number, values in own:
        axes[int(number) - 1] = numbers(values)
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    points = [point_of[variable] for variable in variables]
    if len(variables) == 1:
        lower, upper, weight = interpolate(axes[0], points[0])
        return values[lower] + weight * (values[upper] - values[lower])
    columns = len(axes[1])
    row_lower, row_upper, row_weight = interpolate(axes[0], points[0])
    column_lower, column_upper, column_weight = interpolate(axes[1], points[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_lower, column_lower) + column_weight * (at(row_lower, column_upper) - at(row_lower, column_lower))
    high = at(row_upper, column_lower) + column_weight * (at(row_upper, column_upper) - at(row_upper, column_lower))
    return low + row_weight * (high - low)


def scan_arcs(path, transition, load):
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        variables = [value for _, value in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))]
        axes = [numbers(value) for _, value in sorted(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body))]
        templates[match.group(1)] = (variables, axes)
    point_of = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                "input_net_transition": transition, "total_output_net_capacitance": load}
    found = {"setup": [], "hold": [], "output": []}
    for match in re.finditer(r"pin\s*\(\s*\"?scan_(in|out)\[\d+\]\"?\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            kind = kind.group(1) if kind else "combinational"
            key = "setup" if kind.startswith("setup") else "hold" if kind.startswith("hold") else "output"
            if (match.group(1) == "in") != (key != "output"):
                continue
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)", arc):
                found[key].append(lookup(templates, arc[table.end():], point_of))
    return found


def main():
    views = Path(sys.argv[1])
    transition = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0966
    load = float(sys.argv[3]) if len(sys.argv) > 3 else 0.030
    print(f"scan arcs at a transition of {transition} ns and a load of {load} pF")
    print(f"{'corner':<8}{'setup (ns)':<20}{'hold (ns)':<20}clock-to-output (ns)")
    status = 0
    for corner in ("slow", "typ", "fast"):
        path = views / f"sic_shift_{corner}.lib"
        if not path.is_file():
            print(f"{corner:<8}missing {path}")
            status = 1
            continue
        found = scan_arcs(path, transition, load)
        if not all(found.values()):
            print(f"{corner:<8}no scan arcs of every kind in {path}")
            status = 1
            continue
        cells = [f"{min(values):.3f} to {max(values):.3f}" for values in found.values()]
        print(f"{corner:<8}{cells[0]:<20}{cells[1]:<20}{cells[2]}")
    sys.exit(status)


if __name__ == "__main__":
    main()
