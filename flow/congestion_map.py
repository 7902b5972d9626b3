# ------------------------------------------------------------------
# congestion_map.py   Picture of the trial global route's congestion
# ------------------------------------------------------------------
# Each gcell is coloured by its routed wires over its tracks, blue when
# empty through green and yellow to red at capacity. Gcell edges that
# the router reported over their adjusted capacity are magenta, and the
# macros are outlined in white. A colour bar runs along the bottom.

import os
import re
import struct
import sys
import zlib

import odb

if len(sys.argv) != 5:
    sys.exit("usage: congestion_map.py PLACED.def SEGMENTS CONGESTION.rpt OUT.png")
layout, segments, report, picture = sys.argv[1:]

db = odb.dbDatabase.create()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
    odb.read_lef(db, lef)
block = odb.read_def(db.getTech(), layout).getBlock()
tech = db.getTech()
die = block.getDieArea()

# ------------------------------------------------------------------
# Routed wires by gcell
# ------------------------------------------------------------------
wires = []
with open(segments) as text:
    for line in text:
        words = line.split()
        if len(words) == 6 and words[2] == words[5]:
            wires.append((int(words[0]), int(words[1]), int(words[3]), int(words[4]), words[2]))
if not wires:
    sys.exit(f"{segments} holds no wires")
gcell = min(abs(x2 - x1) or abs(y2 - y1) for x1, y1, x2, y2, _ in wires if (x1, y1) != (x2, y2))
columns = die.xMax() // gcell + 1
rows = die.yMax() // gcell + 1

demand = [[0.0] * columns for _ in range(rows)]
for x1, y1, x2, y2, _ in wires:
    for x in range(min(x1, x2) // gcell, max(x1, x2) // gcell + 1):
        for y in range(min(y1, y2) // gcell, max(y1, y2) // gcell + 1):
            demand[y][x] += 1

# ------------------------------------------------------------------
# Tracks by gcell
# ------------------------------------------------------------------
# Tracks of each routing layer less the router's adjustment. Macros
# leave only the layers above Metal4.
layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
names = [layer.getName() for layer in layers]
low, high = names.index(os.environ["MIN_ROUTING_LAYER"]), names.index(os.environ["MAX_ROUTING_LAYER"])
adjust = dict(entry.split(":") for entry in os.environ["ROUTING_LAYER_ADJUSTMENT"].split())
open_tracks = over_macro = 0.0
for layer in layers[low:high + 1]:
    grid = block.findTrackGrid(layer)
    steps = (grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()) if grid else []
    pitch = steps[1] - steps[0] if len(steps) > 1 else layer.getPitch()
    tracks = gcell / pitch * (1 - float(adjust.get(layer.getName(), 0)))
    open_tracks += tracks
    if names.index(layer.getName()) > names.index("Metal4"):
        over_macro += tracks

macro_cells = set()
boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        boxes.append((box.xMin() // gcell, box.yMin() // gcell, box.xMax() // gcell, box.yMax() // gcell))
        for y in range(box.yMin() // gcell, box.yMax() // gcell + 1):
            for x in range(box.xMin() // gcell, box.xMax() // gcell + 1):
                macro_cells.add((x, y))

overflow = set()
with open(report) as text:
    for found in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text.read()):
        x1, y1, x2, y2 = (float(value) * block.getDbUnitsPerMicron() for value in found.groups())
        overflow.add((int((x1 + x2) / 2) // gcell, int((y1 + y2) / 2) // gcell))

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
def colour(share):
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 60)), (0.7, (230, 220, 40)), (1.0, (220, 40, 30))]
    share = max(0.0, min(1.0, share))
    for (low_share, low_rgb), (high_share, high_rgb) in zip(stops, stops[1:]):
        if share <= high_share:
            part = (share - low_share) / (high_share - low_share)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


scale = max(1, 1600 // columns)
bar = 6
pixels = [[(0, 0, 0)] * (columns * scale) for _ in range((rows + bar) * scale)]
for y in range(rows):
    for x in range(columns):
        tracks = over_macro if (x, y) in macro_cells else open_tracks
        rgb = (230, 40, 230) if (x, y) in overflow else colour(demand[y][x] / tracks)
        for dy in range(scale):
            row = pixels[(rows - 1 - y) * scale + dy]
            row[x * scale:(x + 1) * scale] = [rgb] * scale

for x1, y1, x2, y2 in boxes:
    for x in range(x1, x2 + 1):
        for y in (y1, y2):
            pixels[(rows - 1 - y) * scale][x * scale:(x + 1) * scale] = [(255, 255, 255)] * scale
    for y in range(y1, y2 + 1):
        for x in (x1, x2):
            for dy in range(scale):
                pixels[(rows - 1 - y) * scale + dy][x * scale] = (255, 255, 255)

for x in range(columns * scale):
    rgb = colour(x / (columns * scale - 1))
    for y in range((rows + 2) * scale, (rows + bar) * scale):
        pixels[y][x] = rgb

raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, (rows + bar) * scale, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    out.write(chunk(b"IEND", b""))

print(f"congestion map: {columns} x {rows} gcells of {gcell / block.getDbUnitsPerMicron():g} um, "
      f"{len(overflow)} over capacity, written to {picture}")
