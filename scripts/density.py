#!/usr/bin/env python3
# ------------------------------------------------------------------
# density.py   Layer densities of the block's GDS, before any fill
# ------------------------------------------------------------------
"""Report the drawn density of each layer that the kit's density rules
count, over the whole block and over windows of 800 x 800 um.

usage: density.py GDS TOPCELL REPORT [KIT_RUN]

Each layer is taken as the kit's density rules take it: drawing and
filler shapes merged, slits removed, through the whole hierarchy (the
memories' own shapes included). The block's area is its placement
boundary where the GDS holds one, else the top cell's bounding box.
Windows step by 400 um from the lower left corner, with a last row and
column flush with the top and right edges. The report gives, per layer,
the global density and the lowest and highest window.

KIT_RUN is the folder of the kit's density deck run on the same GDS
(run_drc.py --density_only): every rule that its log shows executed is
listed with the number of places that its marker database holds. A
run that did not end, or a marker of a rule that the log does not
show, stops the script.

The script measures; it judges nothing. A layer without shapes is
reported at 0 and named; the script fails when Activ, GatPoly or Metal1
has none, since a GDS without them is not a layout of this block.
"""

import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# name: (drawing, filler, slit) as (layer, datatype); None where absent
LAYERS = [
    ("Activ",     [(1, 0), (1, 20), (1, 22)], None),
    ("GatPoly",   [(5, 0), (5, 22)],          None),
    ("Metal1",    [(8, 0), (8, 22)],          (8, 24)),
    ("Metal2",    [(10, 0), (10, 22)],        (10, 24)),
    ("Metal3",    [(30, 0), (30, 22)],        (30, 24)),
    ("Metal4",    [(50, 0), (50, 22)],        (50, 24)),
    ("Metal5",    [(67, 0), (67, 22)],        (67, 24)),
    ("TopMetal1", [(126, 0), (126, 22)],      (126, 24)),
    ("TopMetal2", [(134, 0), (134, 22)],      (134, 24)),
]
REQUIRED = ("Activ", "GatPoly", "Metal1")
BOUNDARY = (189, 0)
WINDOW_UM = 800.0
STEP_UM = 400.0


def region(layout, top, pairs):
    result = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(top.begin_shapes_rec(index))
    return result


def starts(low, high, size, step):
    """Window origins along one axis, the last flush with the edge."""
    if high - low <= size:
        return [low]
    points = []
    x = low
    while x + size <= high:
        points.append(x)
        x += step
    if points[-1] + size < high:
        points.append(high - size)
    return points


def rule_counts(folder):
    """Rules that the kit's run executed, and the markers of each."""
    logs = sorted(glob.glob(os.path.join(folder, "*_density.log")))
    bases = sorted(glob.glob(os.path.join(folder, "*_density.lyrdb")))
    if len(logs) != 1 or len(bases) != 1:
        sys.exit(f"density: {folder} holds {len(logs)} density logs and {len(bases)} marker databases, not one each")
    with open(logs[0]) as handle:
        text = handle.read()
    if "run for density table completed" not in text:
        sys.exit(f"density: the kit's run in {logs[0]} did not complete")
    rules = {}
    for label in re.findall(r"Executing rule (\S+)", text):
        rules[label] = 0
    if not rules:
        sys.exit(f"density: no rule executed in {logs[0]}")
    root = ElementTree.parse(bases[0]).getroot()
    for item in root.iter("item"):
        label = (item.findtext("category") or "").strip("'")
        if label not in rules:
            sys.exit(f"density: a marker of rule {label!r}, which {logs[0]} does not show executed")
        rules[label] += 1
    return rules


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: density.py GDS TOPCELL REPORT [KIT_RUN]")
    gds, name, report = sys.argv[1:4]
    rules = rule_counts(sys.argv[4]) if len(sys.argv) == 5 else None
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"density: no cell {name} in {gds}")
    dbu = layout.dbu

    boundary = region(layout, top, [BOUNDARY]).merged()
    if boundary.is_empty():
        box = top.bbox()
        source = "bounding box of the top cell"
    else:
        box = boundary.bbox()
        source = "placement boundary (189/0)"
    area = box.width() * box.height()
    size = int(round(WINDOW_UM / dbu))
    step = int(round(STEP_UM / dbu))
    xs = starts(box.left, box.right, size, step)
    ys = starts(box.bottom, box.top, size, step)
    windows = [db.Box(x, y, min(x + size, box.right), min(y + size, box.top)) for x in xs for y in ys]

    lines = [
        f"# density.py: {gds}, cell {name}",
        f"# area: {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um ({source})",
        f"# windows: {len(windows)} of up to {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um, step {STEP_UM:.0f} um",
        f"{'layer':<10} {'global %':>9} {'window min %':>13} {'window max %':>13}",
    ]
    missing = []
    for label, drawn, slit in LAYERS:
        shapes = region(layout, top, drawn).merged()
        if slit is not None:
            shapes -= region(layout, top, [slit])
        if shapes.is_empty():
            missing.append(label)
        # merged shapes, so the area inside a rectangle counts each point once
        total = shapes.area(box) / area * 100.0
        densities = [shapes.area(window) / (window.width() * window.height()) * 100.0 for window in windows]
        lines.append(f"{label:<10} {total:9.2f} {min(densities):13.2f} {max(densities):13.2f}")
        print(lines[-1], flush=True)

    if missing:
        lines.append(f"# no shapes on {', '.join(missing)}")
    if rules is not None:
        lines.append(f"# kit density deck: {sys.argv[4]}, {len(rules)} rules executed, "
                     f"{sum(1 for count in rules.values() if count)} with markers")
        lines.append(f"{'rule':<10} {'places':>7}")
        lines += [f"{label:<10} {count:7d}" for label, count in rules.items()]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    absent = [label for label in missing if label in REQUIRED]
    if absent:
        sys.exit(f"density: no shapes on {', '.join(absent)}")


if __name__ == "__main__":
    main()
