# ------------------------------------------------------------------
# check_floorplan.py   Placed layout against floorplan and scan targets
# ------------------------------------------------------------------
# Run by 'make check-floorplan' under OpenROAD's Python, which brings
# odb. The flow's settings come from make's environment.

import os
import re
import sys
from fractions import Fraction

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


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("FAIL usage: check_floorplan.py PLACED.def (the file must exist)")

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


die = block.getDieArea()
core = block.getCoreArea()
insts = block.getInsts()
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------
width = float(setting("DIE_WIDTH"))
check(abs(um(die.xMax()) - width) < 0.01 and abs(um(die.yMax()) - width * 3 / 4) < 0.01,
      f"die {um(die.xMax()):.2f} x {um(die.yMax()):.2f} um is 4:3 from DIE_WIDTH {width:g}")

core_area = um(core.dx()) * um(core.dy())
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts
           if not re.search(r"_(fill|decap)", inst.getMaster().getName()))
target = float(setting("UTILIZATION_TARGET"))
utilization = 100 * area / core_area

# The die width at which the same area meets the target, with the same
# margins around a 4:3 die.
margin_x, margin_y = um(core.xMin()), um(core.yMin())
needed = 100 * area / target
a, b, c = 0.75, -(1.5 * margin_x + 2 * margin_y), 4 * margin_x * margin_y - needed
fitting = (-b + (b * b - 4 * a * c) ** 0.5) / (2 * a)
# The outline was fixed at RTL freeze for the target. Utilization must
# lie at most one point above it; a miss that the pending list holds
# under the check's key is reported as listed, and a figure more than a
# point below is reported, not failed.
pending_rows = pending.read(setting("PENDING_LIST"))
pending.judge(check, pending_rows, "check-floorplan:utilization", utilization <= target + TOLERANCE,
              f"utilization {utilization:.1f}% of the core (cells and macros) is at most {target + TOLERANCE:g}%,"
              f" the {target:g}% at which the outline was frozen and one point (a die {fitting:.0f} um wide"
              f" gives {target:g}%)")
if utilization < target - TOLERANCE:
    print(f"NOTE utilization {utilization:.1f}% is more than a point below the {target:g}% target")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
def index_below(name, scope):
    found = re.search(re.escape(scope) + r"\D*(\d+)", name)
    return int(found.group(1)) if found else None


def memories(master, scope):
    found = {index_below(inst.getName(), scope): inst for inst in macros
             if inst.getMaster().getName() == master}
    return [found[key] for key in sorted(key for key in found if key is not None)]


banks = memories(setting("MACRO_BANK"), "u_bank")
symbols = memories(setting("MACRO_SYMBOL"), "u_symstore")
ustates = memories(setting("MACRO_USTATE"), "u_ustate")
check(len(banks) == 8 and len(symbols) == 4 and len(ustates) == 2 and len(macros) == 14,
      f"memories: {len(banks)} banks, {len(symbols)} symbol and {len(ustates)} user-state of {len(macros)} macros")

if len(banks) == 8 and len(symbols) == 4 and len(ustates) == 2:
    rows = {"N1": (banks[0:2] + [symbols[0]], "R0"), "N2": (banks[2:4] + [symbols[1]], "R0"),
            "S2": (banks[4:6] + [symbols[2]], "MX"), "S1": (banks[6:8] + [symbols[3]], "MX")}
    for row, (members, orient) in rows.items():
        turned = [inst.getName() for inst in members if inst.getOrient() != orient]
        check(not turned, f"row {row} is {orient}" + (f", not {', '.join(turned)}" if turned else ""))

    bottom = {row: min(um(inst.getBBox().yMin()) for inst in members) for row, (members, _) in rows.items()}
    check(bottom["N1"] > bottom["N2"] > bottom["S2"] > bottom["S1"], "rows N1, N2, S2, S1 run north to south")
    check(um(core.yMax()) - max(um(inst.getBBox().yMax()) for inst in rows["N1"][0]) < 4,
          "row N1 lies along the north core edge")
    check(bottom["S1"] - um(core.yMin()) < 4, "row S1 lies along the south core edge")

    gap_least = float(setting("MACRO_GAP_X"))
    gaps = {}
    for row, (members, _) in rows.items():
        spans = sorted((um(inst.getBBox().xMin()), um(inst.getBBox().xMax())) for inst in members)
        gaps[row] = [(spans[i][1], spans[i + 1][0]) for i in range(len(spans) - 1)]
        narrow = [right - left for left, right in gaps[row] if right - left < min(gap_least, 50) - 0.01]
        check(not narrow, f"row {row} keeps gaps of at least {min(gap_least, 50):g} um")
    for outer, inner in (("N1", "N2"), ("S1", "S2")):
        check(all(abs(a[0] - b[0]) < 1 and abs(a[1] - b[1]) < 1 for a, b in zip(gaps[outer], gaps[inner])),
              f"gaps of rows {outer} and {inner} line up")

    upper, lower = sorted(ustates, key=lambda inst: -inst.getBBox().yMin())
    check(upper.getOrient() == "R0" and lower.getOrient() == "MX"
          and upper.getBBox().yMin() > lower.getBBox().yMax(),
          "user-state pair faces itself, R0 above MX")
    check(min(inst.getBBox().xMin() for inst in ustates) - core.xMin() < 4 * dbu
          and max(inst.getBBox().yMax() for inst in ustates) < min(inst.getBBox().yMin() for inst in rows["N2"][0])
          and min(inst.getBBox().yMin() for inst in ustates) > max(inst.getBBox().yMax() for inst in rows["S2"][0]),
          "user-state pair lies at the west end of the central band")

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# No cell within the halo of a macro, or within the wider keep-out on
# its pin side.
halo = float(setting("MACRO_HALO")) * dbu
pin_halo = float(setting("MACRO_PIN_HALO")) * dbu
intruders = []
for macro in macros:
    box = macro.getBBox()
    south = pin_halo if macro.getOrient() == "R0" else halo
    north = pin_halo if macro.getOrient() == "MX" else halo
    x1, y1, x2, y2 = box.xMin() - halo, box.yMin() - south, box.xMax() + halo, box.yMax() + north
    for cell in cells:
        other = cell.getBBox()
        if other.xMin() < x2 and other.xMax() > x1 and other.yMin() < y2 and other.yMax() > y1:
            intruders.append(f"{cell.getName()} near {macro.getName()}")
check(not intruders, f"keep-outs of {um(halo):g} um, {um(pin_halo):g} um on the pin side, hold no cells"
      + (f": {len(intruders)} such as {intruders[0]}" if intruders else ""))

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
def edges(bterm):
    found = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                found.add("west")
            if box.xMax() >= die.xMax():
                found.add("east")
            if box.yMin() <= die.yMin():
                found.add("south")
            if box.yMax() >= die.yMax():
                found.add("north")
    return found


south_ports = {"tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "test_mode"}
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if re.match(r"in_|clk_fe$|rst_fe_n$", name):
        wanted = {"west"}
    elif re.match(r"sym_|res_", name):
        wanted = {"east"}
    elif name in south_ports or re.match(r"scan_(in|out)\[", name):
        wanted = {"south"}
    elif name in ("clk_core", "rst_core_n"):
        box = bterm.getBBox()
        wanted = edges(bterm) if um(box.xMin()) < 100 and um(box.yMin()) < 100 else {"southwest corner"}
    else:
        wanted = {"a side of the plan"}
    if not bterm.getBPins() or edges(bterm) != wanted:
        misplaced.append(f"{name} on {'/'.join(sorted(edges(bterm))) or 'no edge'}")
check(not misplaced, "ports sit on their edges" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

# Each rail's tap pins: TopMetal1, at the die edge, of the given width.
points = [("north", float(Fraction(point))) for point in setting("TAPS_NORTH").split()] + \
         [("south", float(Fraction(point))) for point in setting("TAPS_SOUTH").split()]
offset, tap_width = float(setting("TAP_PIN_OFFSET")), float(setting("TAP_PIN_WIDTH"))
for net, side in (("VDD", -1), ("VSS", 1)):
    bterm = block.findBTerm(net)
    found = sorted((edge, round(um((box.xMin() + box.xMax()) / 2), 1))
                   for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()
                   for edge in ["north" if box.yMax() >= die.yMax() else "south" if box.yMin() <= die.yMin() else "inside"]
                   if box.getTechLayer().getName() == "TopMetal1" and abs(um(box.getDX()) - tap_width) < 0.01)
    wanted = sorted((edge, round(share * um(die.xMax()) + side * offset, 1)) for edge, share in points)
    check(found == wanted, f"{net} taps on TopMetal1, {tap_width:g} um wide, at "
          + ", ".join(f"{x:g} ({edge})" for edge, x in wanted))

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
stack = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
check(high == "TopMetal1" and low in stack and stack.index(low) <= stack.index(high),
      f"routing layers {low} to {high} within Metal1 to TopMetal1")
above = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and stack.index(layer.getName()) > stack.index("TopMetal1"):
                above.add(layer.getName())
check(not above, "no wiring above TopMetal1" + (f": {', '.join(sorted(above))}" if above else ""))

# Free TopMetal1 tracks over each inner row, for the crossings.
pitch = 3.28
for row in ("N2", "S2"):
    if len(banks) != 8 or len(symbols) != 4:
        break
    members = rows[row][0]
    x1, x2 = min(inst.getBBox().xMin() for inst in members), max(inst.getBBox().xMax() for inst in members)
    y1, y2 = min(inst.getBBox().yMin() for inst in members), max(inst.getBBox().yMax() for inst in members)
    blocked = 0
    for net in ("VDD", "VSS"):
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                    continue
                if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y1 and box.yMax() > y2:
                    blocked += int(um(box.getDX()) / pitch) + 2
    free = int(um(x2 - x1) / pitch) - blocked
    check(free >= 400, f"row {row} leaves {free} TopMetal1 tracks of {int(um(x2 - x1) / pitch)} for crossings")

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
scan_masters = {pair.split(":")[1] for pair in setting("SCAN_CELL_MAP").split()}
passing = re.compile(r"_(buf|inv|dlygate)")
gating = re.compile(r"_s?lgcp")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if passing.search(master):
            net = inputs(source.getInst())[0].getNet()
        elif gating.search(master):
            net = source.getInst().findITerm("CLK").getNet()
        else:
            return None
    return None


def next_stops(net):
    """The SCD pins and scan-out ports that a net reaches through buffers."""
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith(scan_out + "[")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif passing.search(inst.getMaster().getName()) and len(inputs(inst)) == 1:
                outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
                nets += [term.getNet() for term in outputs]
            elif inst.getName().startswith("scan_out_gate_") and iterm.getMTerm().getName() == "A":
                nets.append(inst.findITerm("X").getNet())
    return found


def d_source(inst):
    net = inst.findITerm("D").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return "port"
        source = driver(net)
        if source is None:
            return None
        if not passing.search(source.getInst().getMaster().getName()):
            return source.getInst()
        net = inputs(source.getInst())[0].getNet()
    return None


def first_stage(inst, clock):
    q = inst.findITerm("Q").getNet()
    loads = [iterm for iterm in q.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"]
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or clock_of(loads[0].getInst()) != clock:
        return False
    source = d_source(inst)
    if source == "port":
        return True
    if source is None:
        return False
    if re.search(r"_tie", source.getMaster().getName()):
        return True
    return source.getMaster().getName() in scan_masters and clock_of(source) != clock


clocks = []
for entry in setting("SCAN_CLOCKS").split():
    name, count = entry.split(":")
    clocks += [name] * int(count)
scan_in, scan_out = setting("SCAN_IN"), setting("SCAN_OUT")

chains = []
for index, clock in enumerate(clocks):
    port = block.findBTerm(f"{scan_in}[{index}]")
    flops, net, end = [], port.getNet() if port else None, None
    while net is not None and len(flops) <= len(insts):
        stops = next_stops(net)
        if len(stops) != 1:
            break
        if isinstance(stops[0], odb.dbBTerm):
            end = stops[0].getName()
            break
        flops.append(stops[0])
        net = stops[0].findITerm("Q").getNet()
    chains.append((clock, flops, end))
    domains = {clock_of(inst) for inst in flops}
    check(end == f"{scan_out}[{index}]" and domains == {clock},
          f"chain {index} runs from {scan_in}[{index}] to {scan_out}[{index}] through {len(flops)} flops of "
          f"{', '.join(sorted(str(domain) for domain in domains)) or 'no clock'}"
          + ("" if end == f"{scan_out}[{index}]" else f", but stops at {end or 'a fork or an open'}"))
    if flops:
        check(not first_stage(flops[-1], clock), f"chain {index} ends on no synchronizer's first stage")

# Every scan flop and clock gate takes its SCE from scan_en, through its
# own buffer tree.
def from_port(iterm, port):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not passing.search(source.getInst().getMaster().getName()):
            return False
        net = inputs(source.getInst())[0].getNet()
    return False


enable = setting("SCAN_ENABLE")
enabled = [inst for inst in insts if inst.getMaster().getName() in scan_masters or gating.search(inst.getMaster().getName())]
loose = [inst.getName() for inst in enabled if not from_port(inst.findITerm("SCE"), enable)]
check(not loose, f"SCE of {len(enabled)} scan flops and clock gates comes from {enable}"
      + (f", not at {', '.join(loose[:3])}" if loose else ""))
net = block.findBTerm(enable).getNet() if block.findBTerm(enable) else None
check(net is not None and len(net.getITerms()) <= 8,
      f"{enable} drives a buffer tree ({len(net.getITerms()) if net else 0} loads at the port)")

stitched = sum(len(flops) for _, flops, _ in chains)
total = sum(1 for inst in insts if inst.getMaster().getName() in scan_masters)
check(stitched == total, f"{stitched} of {total} scan flops are on a chain")
balance = float(setting("SCAN_BALANCE"))
for clock in sorted(set(clocks)):
    lengths = [len(flops) for name, flops, _ in chains if name == clock]
    if len(lengths) > 1:
        check(max(lengths) <= min(lengths) * (1 + balance),
              f"chains of {clock} balanced within {100 * balance:g}%: {min(lengths)} to {max(lengths)} flops")

listed = "check-floorplan:utilization" in pending_rows and utilization > target + TOLERANCE
print(f"{len(failures)} failed" if failures else
      "floorplan check passed" + (" but for the listed miss" if listed else ""))
sys.exit(1 if failures else 0)
