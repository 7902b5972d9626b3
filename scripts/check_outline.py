# ------------------------------------------------------------------
# check_outline.py   Routed outline and utilization
# ------------------------------------------------------------------
# Run by 'make check-outline' under OpenROAD's Python, which brings
# odb:  check_outline.py FINAL.def
#
# Utilization is standard-cell and macro area over core area, fill
# cells left out. The outline was fixed at RTL freeze for the target;
# the die must keep that outline, and the utilization, reported against
# the target, must stay within the repair's limit.

import os
import re
import sys

import odb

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
limit = float(setting("MAX_UTILIZATION"))
check(utilization <= limit, f"utilization {utilization:.2f}% is at most the repair's {limit:g}%")
print(f"NOTE utilization {utilization:.2f}% against the {target:g}% at which the outline was frozen"
      f" (a die {fitting:.2f} um wide meets it)")

if failures:
    sys.exit(f"FAIL {len(failures)} outline checks failed on {sys.argv[1]}")
print(f"outline checks passed on {sys.argv[1]}")
