# ------------------------------------------------------------------
# gds.py   Routed DEF merged with the cell layouts
# ------------------------------------------------------------------
# Run by the layout Python, which brings KLayout's database module:
#   gds.py FINAL.def TARGET.gds
# Views, layer map and cell layouts come from make's environment.

import os
import sys

import klayout.db as db


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is not in the environment: run through make")
    return os.environ[name]


if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: gds.py FINAL.def TARGET.gds (the DEF must exist)")
source, target = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------
# DEF with its views
# ------------------------------------------------------------------
# The technology's LEF paths would count from the DEF's folder, so the
# views are given with full paths, and so is the layer map.
technology = db.Technology()
technology.load(setting("LAYOUT_TECH"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in
                    [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()]
if not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(setting("LAYOUT_TECH")), config.map_file)
config.read_lef_with_def = False

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()
design = top.name
placed = {layout.cell(index).name for index in top.each_child_cell()}

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------
# Each cell's layout replaces the abstract that the LEF gave it.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in setting("CELL_GDS").split() + setting("ADDITIONAL_GDS").split():
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# Every placed cell needs a layout of its own. The memories hold empty
# placeholder cells of their bit-cell kit, which are allowed.
empty = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        empty.append(name)
if empty:
    sys.exit(f"{len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# The kit's map puts a pin on its metal's drawing datatype as well as on
# the pin datatype, so the chip's wires join it. Check that none lacks
# the drawing shape.
missing = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 2:
        continue
    drawing = layout.find_layer(info.layer, 0)
    pins = db.Region(top.shapes(layer_index))
    if pins.is_empty():
        continue
    metal = db.Region(top.shapes(drawing)) if drawing is not None else db.Region()
    missing += (pins - metal).count()
if missing:
    sys.exit(f"{missing} pin shapes of {design} have no drawn metal under them")

layout.write(target)
print(f"gds: {target} with {len(placed)} cell kinds under {design}")
