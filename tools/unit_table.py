# ------------------------------------------------------------------
# unit_table.py   Cells, area and registers by unit from synthesis
# ------------------------------------------------------------------
# Reads the cell report of synth_units.tcl (every module kept, cells
# grouped into modules) and prints each unit with everything below it:
# standard cells, their area, registers, and the macros apart.
#   unit_table.py UNITS.txt [LABEL]
# An unread line or a total that does not add up fails.

import re
import sys
from collections import defaultdict

MACRO = re.compile(r"^RM_")
REGISTER = re.compile(r"^sg13g2_(dfr|sdf|dll|dlh)")


def parse(path):
    modules, order, name = {}, [], None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        head = re.match(r"^=== (.+) ===$", line)
        if head:
            name = head.group(1)
            if name != "design hierarchy":
                modules[name] = {"cells": defaultdict(lambda: [0, 0.0]), "subs": []}
                order.append(name)
            continue
        if not line.strip() or name is None:
            continue
        if name == "design hierarchy":
            total = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
            if total:
                modules["_total"] = (int(total.group(1)), float(total.group(2)))
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if cell and cell.group(3) != "cells":
            entry = modules[name]["cells"][cell.group(3)]
            entry[0] += int(cell.group(1))
            entry[1] += float(cell.group(2))
        elif sub and sub.group(2) not in ("submodules", "ports"):
            modules[name]["subs"] += [sub.group(2)] * int(sub.group(1))
        elif re.match(r"^\s+\d+\s+(\S+\s+)?(cells|- ports|- port bits|- submodules)$", line) \
                or re.match(r"^\s+(Chip area|of which)", line):
            continue
        else:
            sys.exit(f"FAIL {path}:{number}: unread line: {line!r}")
    return modules


def unit_of(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", name)


def rolled(modules, name, memo):
    if name in memo:
        return memo[name]
    own = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0, "macro_area": 0.0}
    for cell, (count, area) in modules[name]["cells"].items():
        if MACRO.match(cell):
            own["macros"] += count
            own["macro_area"] += area
            continue
        own["cells"] += count
        own["area"] += area
        if REGISTER.match(cell):
            own["registers"] += count
    for sub in modules[name]["subs"]:
        if sub not in modules:
            sys.exit(f"FAIL submodule {sub} of {name} has no listing")
        below = rolled(modules, sub, memo)
        for key in own:
            own[key] += below[key]
    memo[name] = own
    return own


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("FAIL usage: unit_table.py UNITS.txt [LABEL]")
    modules = parse(sys.argv[1])
    if "sic" not in modules or "_total" not in modules:
        sys.exit(f"FAIL {sys.argv[1]}: no top module or no total")
    memo = {}
    top = rolled(modules, "sic", memo)
    count, area = modules["_total"]
    if top["cells"] + top["macros"] != count or abs(top["area"] + top["macro_area"] - area) > 1:
        sys.exit(f"FAIL units add up to {top['cells'] + top['macros']} cells, the report's total is {count}")
    units = defaultdict(lambda: defaultdict(float))
    instances = defaultdict(int)
    for sub in modules["sic"]["subs"]:
        unit = unit_of(sub)
        instances[unit] += 1
        for key, value in rolled(modules, sub, memo).items():
            units[unit][key] += value
    glue = {key: top[key] - sum(units[unit][key] for unit in units) for key in top}
    label = sys.argv[2] if len(sys.argv) == 3 else sys.argv[1]
    print(f"# {label}: unit, instances, cells, area um2, registers, macros")
    for unit in sorted(units, key=lambda unit: -units[unit]["area"]):
        row = units[unit]
        print(f"{unit:22s} {instances[unit]:3d} {int(row['cells']):8d} {row['area']:12.1f} "
              f"{int(row['registers']):7d} {int(row['macros']):3d}")
    print(f"{'sic (top glue)':22s} {1:3d} {int(glue['cells']):8d} {glue['area']:12.1f} "
          f"{int(glue['registers']):7d} {int(glue['macros']):3d}")
    print(f"{'total':22s} {'':3s} {top['cells']:8d} {top['area']:12.1f} {top['registers']:7d} {top['macros']:3d}")


main()
