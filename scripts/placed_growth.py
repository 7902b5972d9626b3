# ------------------------------------------------------------------
# placed_growth.py   Standard-cell area from synthesis to layout
# ------------------------------------------------------------------
# Run under OpenROAD's Python:  placed_growth.py SYNTH.v FINAL.def
# Splits the growth of standard-cell area between the synthesized
# netlist and the routed block into scan flops, clock tree, hold
# buffers, repair buffers and resized logic. Fill, decap and tap cells
# are left out, as the outline check leaves them out.

import os
import re
import sys
from collections import Counter

import odb


def setting(name):
    if name not in os.environ:
        sys.exit(f"FAIL setting {name} is not in the environment: run through make")
    return os.environ[name]


if len(sys.argv) != 3 or not all(os.path.isfile(path) for path in sys.argv[1:]):
    sys.exit("FAIL usage: placed_growth.py SYNTH.v FINAL.def (both files must exist)")

db = odb.dbDatabase.create()
for lef in [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split():
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), sys.argv[2])
if chip is None:
    sys.exit(f"FAIL {sys.argv[2]} could not be read")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
areas = {}
for library in db.getLibs():
    for master in library.getMasters():
        areas[master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu

LEFT_OUT = re.compile(r"_(fill|decap)|tap", re.I)
REGISTER = re.compile(r"^sg13g2_s?df")

# Synthesized netlist
synthesized = Counter()
for line in open(sys.argv[1]):
    found = re.match(r"\s*(sg13g2_\w+)\s+\S+\s*\(", line)
    if found:
        synthesized[found.group(1)] += 1
unknown = [name for name in synthesized if name not in areas]
if not synthesized or unknown:
    sys.exit(f"FAIL {sys.argv[1]}: no cells read, or cells without a view: {unknown[:3]}")
synth_area = sum(areas[name] * count for name, count in synthesized.items() if not LEFT_OUT.search(name))
synth_registers = sum(count for name, count in synthesized.items() if REGISTER.match(name))
synth_register_area = sum(areas[name] * count for name, count in synthesized.items() if REGISTER.match(name))

# Routed block
CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|max|fanout|split|input|output|wire|load_slew|gain)")),
]
placed = Counter()
counts = Counter()
registers = 0
register_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or LEFT_OUT.search(name):
        continue
    area = areas[name]
    if REGISTER.match(name):
        registers += 1
        register_area += area
        continue
    label = next((label for label, pattern in CLASSES if pattern.match(inst.getName().lstrip("\\"))), "logic")
    placed[label] += area
    counts[label] += 1

total = register_area + sum(placed.values())
synth_logic = synth_area - synth_register_area
print(f"synthesized standard cells  {sum(synthesized.values()):8d} cells  {synth_area / 1e6:.4f} mm2"
      f"  ({synth_registers} registers, {synth_register_area / 1e6:.4f} mm2)")
print(f"placed standard cells       {registers + sum(counts.values()):8d} cells  {total / 1e6:.4f} mm2")
print(f"growth                                       {(total - synth_area) / 1e6:+.4f} mm2"
      f"  ({100 * (total / synth_area - 1):+.1f}%)")
print(f"  scan flops                {registers:8d} flops  {(register_area - synth_register_area) / 1e6:+.4f} mm2")
for label, _ in CLASSES:
    print(f"  {label:24s}  {counts[label]:8d} cells  {placed[label] / 1e6:+.4f} mm2")
print(f"  resized and remapped logic                 {(placed['logic'] - synth_logic) / 1e6:+.4f} mm2")
if registers != synth_registers:
    print(f"NOTE {registers} registers placed against {synth_registers} synthesized")
