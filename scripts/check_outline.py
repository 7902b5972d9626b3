# ------------------------------------------------------------------
# check_outline.py   Routed outline and utilization
# ------------------------------------------------------------------
# Run by 'make check-outline' under OpenROAD's Python, which brings
# odb:  check_outline.py FINAL.def
#
# Utilization is standard-cell and macro area over core area, fill
# cells left out. The outline was fixed at RTL freeze for the target,
# and the die must keep it. Utilization must lie at most one point
# above the target: the die width moves in steps of 0.01 um, and the
# point covers the cells that timing and hold repair add between the
# pass that sized the die and a later one. A figure more than a point
# below is reported, not failed, since logic is never added to reach a
# size. A miss that the pending list holds under the check's key is
# reported as listed and does not fail the check.

import os
import re
import sys

import odb

import pending

TOLERANCE = 1.0

failures = []


def check(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def setting(name):
    if name not in os.environ:
        sys.exit(f"FAIL setting {name} is not in the environment: run through make")
    return os.environ[name]


if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("FAIL usage: check_outline.py FINAL.def (the file must exist)")

db = odb.dbDatabase.create()
for lef in [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split():
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), sys.argv[1])
if chip is None:
    sys.exit(f"FAIL {sys.argv[1]} could not be read")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
die = block.getDieArea()
width, height = um(die.dx()), um(die.dy())
check(abs(width * 3 - height * 4) < 0.04, f"die {width:.2f} x {height:.2f} um is 4:3")
frozen = float(setting("DIE_WIDTH"))
check(abs(width - frozen) < 0.01, f"die {width:.2f} um wide is the outline frozen at {frozen:g} um")

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
core = block.getCoreArea()
core_area = um(core.dx()) * um(core.dy())
if core_area <= 0:
    sys.exit("FAIL the core has no area")

fill = re.compile(r"_(fill|decap)_")
cells = macros = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if fill.search(master.getName()):
        continue
    if not inst.isPlaced():
        unplaced += 1
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros += area
    else:
        cells += area
check(unplaced == 0, f"{unplaced} cells are not placed")

target = float(setting("UTILIZATION_TARGET"))
utilization = 100 * (cells + macros) / core_area
print(f"cells {cells / 1e6:.4f} mm2, macros {macros / 1e6:.4f} mm2, core {core_area / 1e6:.4f} mm2")

# The die width at which the same area meets the target, with the same
# margins around a 4:3 die.
margin_x, margin_y = um(core.xMin() - die.xMin()), um(core.yMin() - die.yMin())
needed = 100 * (cells + macros) / target
a, b, c = 0.75, -(1.5 * margin_x + 2 * margin_y), 4 * margin_x * margin_y - needed
fitting = (-b + (b * b - 4 * a * c) ** 0.5) / (2 * a)
pending_rows = pending.read(setting("PENDING_LIST"))
pending.judge(check, pending_rows, "check-outline:utilization", utilization <= target + TOLERANCE,
              f"utilization {utilization:.2f}% is at most {target + TOLERANCE:g}%, the {target:g}% at which"
              f" the outline was frozen and one point (a die {fitting:.2f} um wide gives {target:g}%)")
if utilization < target - TOLERANCE:
    print(f"NOTE utilization {utilization:.2f}% is more than a point below the {target:g}% target")

if failures:
    sys.exit(f"FAIL {len(failures)} outline checks failed on {sys.argv[1]}")
if any(key.startswith("check-outline:") for key in pending_rows) and utilization > target + TOLERANCE:
    print(f"outline checks passed on {sys.argv[1]} but for the listed miss")
    sys.exit(0)
print(f"outline checks passed on {sys.argv[1]}")
