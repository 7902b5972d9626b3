# ------------------------------------------------------------------
# check_em.py   Supply current density against the technology limits
# ------------------------------------------------------------------
# Run by 'make check-em' under OpenROAD's Python, which brings odb:
#   check_em.py FINAL.def IR_FOLDER
#
# IR_FOLDER holds sign-off's NET.current.csv for each supply net, one
# row a segment of the solved grid with its current in amperes. The
# grid's wires and the supply pins of the cells and memories are held
# to the density limit times their width, vias to the limit of one cut
# times their cuts, both at 1.25 times the workload current and 70% of
# the technology LEF's DCCURRENTDENSITY. A segment that lies on none of
# the net's shapes fails, as it cannot be bounded.
#
# The first-metal rails are held otherwise. The solver meshes each rail
# with the supply pins of the cells beside it, joins nodes across the
# rail by links that follow no drawn shape, and its figures there break
# Kirchhoff's current law: a node fed by 13 uA passed 252 uA on. So a
# rail is held by what it feeds: between two via stacks of its net (or
# beyond the last one) it carries at most the current of the cells whose
# pins lie on that stretch, which sign-off's power check lists in
# power/instances.tsv beside the ir folder, and the whole of it is held
# against the rail's width, as if it all came from one side. The
# solver's own first-metal figure is printed, and not judged.

import csv
import math
import os
import re
import sys

import odb

SCALE = 1.25
SHARE = 0.70
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
VIA_REACH = 1.0
RAIL_LAYER = "Metal1"
RAIL_VIA = "Via1"

failures = []


def fail(text):
    print("FAIL " + text)
    failures.append(text)


def setting(name):
    if name not in os.environ:
        sys.exit(f"FAIL setting {name} is not in the environment: run through make")
    return os.environ[name]


if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]) or not os.path.isdir(sys.argv[2]):
    sys.exit("FAIL usage: check_em.py FINAL.def IR_FOLDER (both must exist)")
source, folder = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
# mA per um of width on metal layers, mA per cut on via layers.
limits = {}
with open(setting("TECH_LEF")) as stream:
    text = stream.read()
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
    found = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
    if found:
        limits[name] = float(found.group(1))
if not limits:
    sys.exit("FAIL the technology LEF gives no DCCURRENTDENSITY")

# ------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------
db = odb.dbDatabase.create()
for lef in [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split():
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), source)
if chip is None:
    sys.exit(f"FAIL {source} could not be read")
block = chip.getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def box_of(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def via_layers(box):
    """The via's cut layer with its cut count, and its metal layers with their rectangles."""
    via = box.getBlockVia() or box.getTechVia()
    if via is None:
        return None, 0, []
    cuts, metals = [], []
    x, y = box.xMin() - via.getBBox().xMin(), box.yMin() - via.getBBox().yMin()
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        if layer is None:
            continue
        if layer.getType() == "CUT":
            cuts.append(layer.getName())
        elif layer.getType() == "ROUTING":
            metals.append((layer.getName(), ((shape.xMin() + x) / dbu, (shape.yMin() + y) / dbu,
                                             (shape.xMax() + x) / dbu, (shape.yMax() + y) / dbu)))
    count = len(cuts)
    if box.getBlockVia() is not None:
        params = box.getBlockVia().getViaParams()
        count = max(count, params.getNumCutRows() * params.getNumCutCols())
    return (cuts[0] if cuts else None), count, metals


def placed(inst, geometry):
    """A master's rectangle where the instance stands, in um."""
    origin = inst.getBBox()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x1, y1, x2, y2 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"FAIL {inst.getName()} stands {orient}, which this check does not turn")
    return tuple(value / dbu for value in (origin.xMin() + x1, origin.yMin() + y1, origin.xMin() + x2, origin.yMin() + y2))


def shapes_of(net):
    """{(layer, i, j): [(box, cuts)]} of the net's wires, vias and pins, by bins of BIN um."""
    found = {}

    def add(layer, rect, cuts):
        for i in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for j in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                found.setdefault((layer, i, j), []).append((rect, cuts))

    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                layer, cuts, metals = via_layers(box)
                if layer:
                    add(layer, box_of(box), cuts)
                for metal, rect in metals:
                    add(metal, rect, 0)
            else:
                add(box.getTechLayer().getName(), box_of(box), 0)
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer().getName(), box_of(box), 0)
    # Supply pins of the cells and memories, which the solver includes.
    for iterm in net.getITerms():
        inst = iterm.getInst()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                add(layer.getName(), placed(inst, geometry), 0)
    return found


def rails_of(net):
    """{y centre: [width, [via x]]} of the net's horizontal first-metal rails and their via stacks."""
    rails, vias = {}, []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                layer, _, _ = via_layers(box)
                if layer == RAIL_VIA:
                    x1, y1, x2, y2 = box_of(box)
                    vias.append(((x1 + x2) / 2, (y1 + y2) / 2))
                continue
            if box.getTechLayer().getName() != RAIL_LAYER:
                continue
            x1, y1, x2, y2 = box_of(box)
            if x2 - x1 < 10 * (y2 - y1):
                continue
            centre = round((y1 + y2) / 2, 3)
            rail = rails.setdefault(centre, [y2 - y1, []])
            rail[0] = min(rail[0], y2 - y1)
    for x, y in vias:
        for centre, rail in rails.items():
            if abs(y - centre) <= rail[0] / 2:
                rail[1].append(x)
    return rails


def rail_loads(net, rails, watts, volts):
    """[(share, amperes, capacity, stretch, centre)] for each stretch of each rail between its via stacks."""
    centres = sorted(rails)
    stretches = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = inst.getName().replace("\\", "")
        if name not in watts:
            fail(f"{net.getName()}: {name} is not in sign-off's instance power")
            continue
        amperes = watts[name] / volts * SCALE
        centre = None
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getName() != RAIL_LAYER:
                    continue
                rect = placed(inst, geometry)
                if rect[2] - rect[0] < master.getWidth() / dbu * 0.9:
                    continue
                middle = (rect[1] + rect[3]) / 2
                near = [c for c in centres if abs(c - middle) <= rails[c][0] / 2 + 0.01]
                if near:
                    centre = near[0]
        if centre is None:
            if amperes > 0:
                fail(f"{net.getName()}: {name} draws {amperes * 1000:.4f} mA and sits on no {RAIL_LAYER} rail")
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        feeds = sorted(rails[centre][1])
        index = sum(1 for feed in feeds if feed <= x)
        stretches[(centre, index)] = stretches.get((centre, index), 0.0) + amperes
    loads = []
    for (centre, index), amperes in stretches.items():
        width, feeds = rails[centre]
        feeds = sorted(feeds)
        west = feeds[index - 1] if index > 0 else None
        east = feeds[index] if index < len(feeds) else None
        capacity = SHARE * limits[RAIL_LAYER] * width
        loads.append((100 * amperes * 1000 / capacity, amperes * 1000, capacity, (west, east), centre))
    return loads


def inside(point, rect, slack=0.002):
    return rect[0] - slack <= point[0] <= rect[2] + slack and rect[1] - slack <= point[1] <= rect[3] + slack


# ------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------
half_row = block.getRows()[0].getSite().getHeight() / dbu / 2
nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not nets:
    sys.exit(f"FAIL {source} has no supply net")

# Sign-off's power of each instance, from the run that wrote the ir folder.
# An antenna diode can show a few picowatts below zero, from the negative
# internal power of its Liberty tables; such a value counts as zero. A
# larger negative value stops the check.
volts = float(setting("PDN_VOLTAGE"))
NEGATIVE_FLOOR = 1e-9
watts = {}
negatives = []
power_path = os.path.join(folder, os.pardir, "power", "instances.tsv")
if not os.path.isfile(power_path):
    sys.exit(f"FAIL {power_path} is missing: the rails cannot be bounded")
with open(power_path, newline="") as stream:
    reader = csv.reader(stream, delimiter="\t")
    header = next(reader, [])
    if "instance" not in header or "total_w" not in header:
        sys.exit(f"FAIL {power_path} lacks the columns instance and total_w")
    for number, row in enumerate(reader, start=2):
        try:
            value = float(row[header.index("total_w")])
        except (ValueError, IndexError):
            sys.exit(f"FAIL {power_path}:{number} could not be read")
        if not math.isfinite(value) or value < -NEGATIVE_FLOOR:
            sys.exit(f"FAIL {power_path}:{number} holds a power that is not a number or below -1 nW")
        if value < 0:
            negatives.append(value)
            value = 0.0
        watts[row[header.index("instance")].replace("\\", "")] = value
if not watts:
    sys.exit(f"FAIL {power_path} lists no instance")
if negatives:
    print(f"note: {len(negatives)} instance powers below zero taken as zero, the lowest {min(negatives):.3g} W")

for net in nets:
    name = net.getName()
    path = os.path.join(folder, f"{name}.current.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        continue
    shapes = shapes_of(net)
    rails = rails_of(net)
    if not rails:
        fail(f"{name} has no {RAIL_LAYER} rail")
    solver_rail = (0.0, None)
    worst = {}
    unmatched = rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if any(column not in header for column in COLUMNS):
            fail(f"{path} lacks the columns {', '.join(c for c in COLUMNS if c not in header)}")
            continue
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = (row[i] for i in index)
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                current = abs(float(current)) * SCALE * 1000
            except (ValueError, IndexError):
                fail(f"{path}:{number} could not be read: {','.join(row)}")
                break
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                fail(f"{path}:{number} holds a value that is not a number")
                break
            rows += 1
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if layer0 == layer1 == RAIL_LAYER and any(
                    abs(y0 - centre) <= half_row and abs(y1 - centre) <= half_row for centre in rails):
                if current > solver_rail[0]:
                    solver_rail = (current, middle)
                continue
            if layer0 == layer1:
                layer = layer0
                across = 0.0
                ends = {0: 0.0, 1: 0.0}
                near = {rect for point in ((x0, y0), (x1, y1))
                        for rect, _ in shapes.get((layer, int(point[0] // BIN), int(point[1] // BIN)), [])}
                for rect in near:
                    size = rect[3] - rect[1] if abs(y0 - y1) < abs(x0 - x1) else rect[2] - rect[0]
                    if inside((x0, y0), rect) and inside((x1, y1), rect):
                        across = max(across, size)
                    for end, point in ((0, (x0, y0)), (1, (x1, y1))):
                        if inside(point, rect):
                            ends[end] = max(ends[end], size)
                # Inside a cell the solver joins nodes of two rectangles
                # of one pin; the narrower one bounds the current.
                if not across and ends[0] and ends[1]:
                    across = min(ends.values())
                if not across:
                    unmatched += 1
                    continue
                capacity = SHARE * limits.get(layer, 0) * across
                where = f"{across:g} um wide"
            else:
                lower = tech.findLayer(layer0)
                upper = tech.findLayer(layer1)
                if lower is None or upper is None:
                    fail(f"{path}:{number} names an unknown layer")
                    break
                if lower.getRoutingLevel() > upper.getRoutingLevel():
                    lower = upper
                layer = lower.getUpperLayer().getName()
                # The solver may join a via to nodes of the upper strap
                # beside it, so either end, or a point just off it, may
                # mark the via.
                cuts = 0
                for point in ((x0, y0), (x1, y1)):
                    for rect, count in shapes.get((layer, int(point[0] // BIN), int(point[1] // BIN)), []):
                        if inside(point, rect, VIA_REACH):
                            cuts = max(cuts, count)
                if not cuts:
                    unmatched += 1
                    continue
                capacity = SHARE * limits.get(layer, 0) * cuts
                where = f"{cuts} cuts"
            if layer not in limits:
                fail(f"{layer} has no density limit in the technology LEF")
                break
            share = 100 * current / capacity
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, current, capacity, where, middle)

    if not rows:
        fail(f"{path} holds no segment")
        continue
    if unmatched:
        fail(f"{name}: {unmatched} of {rows} segments lie on no wire or via of the net")
    if solver_rail[1]:
        print(f"NOTE {name} {RAIL_LAYER} rails: the solver's largest segment current is {solver_rail[0]:.3f} mA"
              f" at {solver_rail[1][0]:.1f} {solver_rail[1][1]:.1f}; not judged (see the header)")
    loads = rail_loads(net, rails, watts, volts)
    if not loads:
        fail(f"{name}: no cell lies on a {RAIL_LAYER} rail")
    else:
        share, current, capacity, (west, east), centre = max(loads)
        stretch = f"{'edge' if west is None else f'{west:.1f}'} to {'edge' if east is None else f'{east:.1f}'}"
        worst[RAIL_LAYER + " rails"] = (share, current, capacity, f"cells between stacks {stretch}",
                                        (((west if west is not None else east) + (east if east is not None else west)) / 2,
                                         centre))
    for layer, (share, current, capacity, where, middle) in sorted(worst.items()):
        text = (f"{name} {layer:<9} {current:8.3f} mA where {capacity:8.3f} mA is allowed ({where}),"
                f" {share:5.1f}% at {middle[0]:.1f} {middle[1]:.1f}")
        if share > 100:
            fail(text)
        else:
            print("PASS " + text)

if failures:
    sys.exit(f"FAIL {len(failures)} current density checks failed on {source}")
print(f"current density checks passed on {source}: 1.25 times the workload current, 70% of the limits")
