#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py   Hand-off views held to the routed block
# ------------------------------------------------------------------

import argparse
import bisect
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from fractions import Fraction

import pending

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BLOCK_CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
CORNERS = ["slow", "typ", "fast"]

# Planned edges of the signal ports (block plan, section 8): the ingest
# stream and its clock and reset on the west edge, both output streams
# on the east edge, and every other port on the south edge.
WEST_PORTS = ["in_*", "clk_fe", "rst_fe_n"]
EAST_PORTS = ["sym_*", "res_*"]

# Operating points of the comparison. Each arc counts from the edge of
# its related clock at the clock port that its timing type names, with
# no clock uncertainty, which the chip adds. Setup and hold include the
# block's derates, and clock-to-output delays leave them to the chip.
# Transitions at the data and clock ports are read at the table index
# nearest 0.1 ns, about what the constraints' sg13g2_buf_4 port drivers
# give. Outputs are timed twice: at the index nearest the specified
# 30 fF plus the pin's own capacitance, which every table of the pin
# shares, so that no value is interpolated, and at 30 fF itself, where
# the chip reads the model between its indexes.
TARGET_TRANSITION = 0.1
TARGET_LOAD = 0.030

# Tolerance of the model against the block's own timing. Both sides
# time the same paths at the same point, so at the shared indexes they
# differ by rounding alone, and at 30 fF also by the model's
# interpolation, which the chip inherits. The limit must still catch a
# model error that matters at the chip: 10 ps is a fifth of the 50 ps
# hold uncertainty, the smallest margin in the constraints, and 1% a
# fifth of the 5% derate, so that a model that lost the derate on an
# arc fails.
TOLERANCE_FIXED = 0.010
TOLERANCE_SHARE = 0.01

# Asynchronous resets. Test mode takes them past their synchronizers to
# registers of every clock, through gates whose other inputs include
# test_mode. Sign-off's engine counts the slews of such inputs into the
# reset's path, and the model does not, so a miss of the shift models at
# these ports in that engine may stand in the pending list under this key.
RESET_PORTS = ["rst_core_n", "rst_fe_n", "trst_n"]
SHIFT_RESET_KEY = "check-views:shift-reset-engine"

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment; run through make check-views")
    return os.environ[name]


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_lef(path, design):
    size = None
    pins = {}
    obstructions = {}
    layer = None
    section = None
    name = None
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                inside = words[1] == design
                continue
            if not inside:
                continue
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif head == "PIN":
                section, name = "pin", words[1]
                pins[name] = {"shapes": [], "use": None, "direction": None}
            elif head == "OBS":
                section, name = "obs", None
            elif head == "END" and len(words) > 1 and words[1] == design:
                inside = False
                section = None
            elif head == "END" and section == "pin" and len(words) > 1 and words[1] == name:
                section = None
            elif head == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif head == "RECT" and section in ("pin", "obs"):
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise SystemExit(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                if section == "pin":
                    pins[name]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif head in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
                raise SystemExit(f"{path}:{number}: shape kind {head} is not read by this check")
            elif section == "pin" and head == "USE":
                pins[name]["use"] = words[1]
            elif section == "pin" and head == "DIRECTION":
                pins[name]["direction"] = words[1]
    if size is None:
        raise SystemExit(f"{path} has no SIZE for macro {design}")
    return size, pins, obstructions


# ------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------
def read_def_pins(path):
    die = None
    pins = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                break
        else:
            raise SystemExit(f"{path} has no PINS section")
        text = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise SystemExit(f"{path} has no end of its PINS section")
    if die is None or scale is None or len(die) != 4:
        raise SystemExit(f"{path} has no die area or unit")
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"{path}: unparsed pin entry: {entry.strip()[:80]}")
        name = words[1]
        pin = pins.setdefault(name, {"shapes": [], "net": None})
        net = re.search(r"\+ NET (\S+)", entry)
        pin["net"] = net.group(1) if net else None
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                raise SystemExit(f"{path}: pin {name} has a port without a layer or a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ("N", "FN", "S", "FS"):
                raise SystemExit(f"{path}: pin {name} has orientation {orient}, which this check does not turn")
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(value) for value in corners)
                if orient in ("S", "FN"):
                    x1, x2 = -x2, -x1
                if orient in ("S", "FS"):
                    y1, y2 = -y2, -y1
                box = tuple(round(value / scale, 4) for value in (x + x1, y + y1, x + x2, y + y2))
                pin["shapes"].append((layer, box))
    return [value / scale for value in die], pins


def read_special_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                break
        else:
            return nets
        name = None
        for line in stream:
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
                nets[name] = {"layers": set(), "wires": 0}
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) \d+", line):
                nets[name]["layers"].add(layer)
                nets[name]["wires"] += 1
    return nets


def netlist_ports(path, design):
    text = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside and re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
            if inside:
                if re.match(r"\s*(wire|assign|sg13g2_|RM_|endmodule)", line):
                    break
                text.append(line)
    if not text:
        raise SystemExit(f"{path} has no module {design}")
    ports = set()
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", "".join(text)):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


# ------------------------------------------------------------------
# Abstract, netlist and grid view
# ------------------------------------------------------------------
def edges_of(box, width, height):
    x1, y1, x2, y2 = box
    found = set()
    if abs(x1) < 1e-6:
        found.add("west")
    if abs(x2 - width) < 1e-6:
        found.add("east")
    if abs(y1) < 1e-6:
        found.add("south")
    if abs(y2 - height) < 1e-6:
        found.add("north")
    return found


def planned_edge(port):
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in WEST_PORTS):
        return "west", setting("IO_PLACER_H")
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in EAST_PORTS):
        return "east", setting("IO_PLACER_H")
    return "south", setting("IO_PLACER_V")


def tap_pins(width, height):
    """Tap pin boxes of each supply net as the grid settings place them."""
    offset = float(setting("TAP_PIN_OFFSET"))
    half = float(setting("TAP_PIN_WIDTH")) / 2
    depth = float(setting("TAP_PIN_DEPTH"))
    boxes = {"VDD": [], "VSS": []}
    for edge, points in (("north", setting("TAPS_NORTH")), ("south", setting("TAPS_SOUTH"))):
        for point in points.split():
            x = float(Fraction(point)) * width
            y1 = height - depth if edge == "north" else 0.0
            for net, side in (("VDD", -1), ("VSS", 1)):
                centre = round(x + side * offset, 2)
                boxes[net].append(("TopMetal1", (round(centre - half, 4), y1, round(centre + half, 4), y1 + depth)))
    return boxes


def check_abstract(views, results, design, power_config):
    size, lef_pins, obstructions = read_lef(os.path.join(views, f"{design}.lef"), design)
    die, def_pins = read_def_pins(os.path.join(results, "final.def"))
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"abstract {size[0]:g} x {size[1]:g} um, routed die {width:g} x {height:g} um, "
          f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins")
    if die[0] != 0 or die[1] != 0 or abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
        fault(f"abstract SIZE {size[0]:g} x {size[1]:g} differs from the routed die {die}")

    # Ports of the netlist and the DEF
    ports = netlist_ports(os.path.join(views, f"{design}.v"), design)
    signals = {name for name, pin in def_pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(ports - signals):
        fault(f"netlist port {name} is not a pin of the routed DEF")
    for name in sorted((ports | set(def_pins)) - set(lef_pins)):
        fault(f"port {name} is not a pin of the abstract")
    for name in sorted(set(lef_pins) - ports - set(def_pins)):
        fault(f"abstract pin {name} is no port of the netlist or the DEF")

    # Signal pins on their planned edge and layer, where the DEF has them
    for name in sorted(signals & set(lef_pins)):
        edge, layer = planned_edge(name)
        shapes = lef_pins[name]["shapes"]
        if not shapes:
            fault(f"abstract pin {name} has no shape")
        for shape_layer, box in shapes:
            if shape_layer != layer or edge not in edges_of(box, width, height):
                fault(f"abstract pin {name} is on {shape_layer} at {box}, planned on {layer} at the {edge} edge")
        if sorted(shapes) != sorted(def_pins[name]["shapes"]):
            fault(f"abstract pin {name} {sorted(shapes)} differs from the routed DEF {sorted(def_pins[name]['shapes'])}")

    # Supply pins at the taps
    planned = tap_pins(width, height)
    for net, boxes in planned.items():
        for source, label in ((lef_pins, "abstract"), (def_pins, "routed DEF")):
            found = sorted(source.get(net, {"shapes": []})["shapes"])
            if found != sorted(boxes):
                fault(f"{label} pins of {net} {found} are not the planned taps {sorted(boxes)}")
    with open(power_config, "rb") as config:
        sources = tomllib.load(config)["power"]["sources"]
    for net, boxes in planned.items():
        centres = sorted((layer, round((b[0] + b[2]) / 2, 2), round((b[1] + b[3]) / 2, 2)) for layer, b in boxes)
        listed = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(net, []))
        if centres != listed:
            fault(f"sign-off sources of {net} {listed} are not the tap centres {centres}")

    # Obstructions reach every edge of the core on each block layer
    with open(os.path.join(results, "floorplan.json")) as figures:
        core = json.load(figures)["core"]
    for layer in BLOCK_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            fault(f"abstract has no obstruction on {layer}")
            continue
        extent = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        print(f"obstruction {layer:<9} {len(boxes):6d} rectangles over x {extent[0]:.2f}-{extent[2]:.2f}, "
              f"y {extent[1]:.2f}-{extent[3]:.2f} um")
        if extent[0] > core[0] or extent[1] > core[1] or extent[2] < core[2] or extent[3] < core[3]:
            fault(f"obstructions on {layer} span {extent}, short of the core {core}")
    for layer in obstructions:
        if layer not in BLOCK_LAYERS + BLOCK_CUTS:
            fault(f"abstract has obstructions on {layer}")
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            if layer in CHIP_LAYERS:
                fault(f"abstract pin {name} has a shape on {layer} at {box}")


def check_grid(views, design, width, height):
    path = os.path.join(views, f"{design}_grid.def")
    die, pins = read_def_pins(path)
    nets = read_special_nets(path)
    planned = tap_pins(width, height)
    for net, boxes in planned.items():
        if net not in nets or not nets[net]["wires"]:
            fault(f"grid view has no wires of {net}")
            continue
        found = sorted(pins.get(net, {"shapes": []})["shapes"])
        if found != sorted(boxes):
            fault(f"grid view pins of {net} {found} are not its {len(boxes)} planned tap pins {sorted(boxes)}")
        print(f"grid view {net}: {len(found)} pins, {nets[net]['wires']} wire and via entries on "
              f"{', '.join(sorted(nets[net]['layers']))}")
    # Shapes and vias on chip layers, in the pins and supply wiring
    chip = re.compile(r"\b(" + "|".join(CHIP_LAYERS) + r")\b")
    via_layers = {}
    used = set()
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words and words[0] in ("VIAS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[:1] == ["-"]:
                via = words[1]
                via_layers[via] = set()
            elif section == "VIAS":
                via_layers[via].update(chip.findall(line))
            elif section in ("PINS", "SPECIALNETS"):
                if chip.search(line):
                    fault(f"grid view line {number} has a shape on a chip layer: {line.strip()[:80]}")
                placed = re.search(r"\) (\S+)\s*;?\s*$", line)
                if section == "SPECIALNETS" and placed and not placed.group(1).isdigit():
                    used.add(placed.group(1))
    for via in sorted(used):
        if via_layers.get(via):
            fault(f"grid view via {via} reaches {', '.join(sorted(via_layers[via]))}")
    others = sorted(set(nets) - set(planned))
    if others:
        fault(f"grid view holds nets besides the supplies: {others[:5]}")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token
    if position != len(text):
        raise SystemExit(f"{path}: unparsed text at offset {position}")


def read_liberty(path):
    stream = list(liberty_tokens(open(path).read(), path))
    index = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def expect(token):
        nonlocal index
        if stream[index] != token:
            raise SystemExit(f"{path}: expected {token!r}, found {stream[index]!r} (token {index})")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        found = []
        while stream[index] != ")":
            if stream[index] != ",":
                found.append(value(stream[index]))
            index += 1
        index += 1
        return found

    def body(group):
        nonlocal index
        expect("{")
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                group.attributes[name] = value(stream[index + 1])
                index += 2
                expect(";")
                continue
            args = arguments()
            if stream[index] == "{":
                group.groups.append(body(Group(name, args)))
            else:
                group.complex.setdefault(name, []).append(args)
                if stream[index] == ";":
                    index += 1
        index += 1
        return group

    try:
        name = stream[index]
        index += 1
        library = body(Group(name, arguments()))
    except IndexError:
        raise SystemExit(f"{path}: the file ends inside a group")
    if index != len(stream):
        raise SystemExit(f"{path}: text after the library group")
    return library


def table_axes(table, templates):
    if table.args[0] == "scalar":
        return []
    template = templates.get(table.args[0])
    if template is None:
        raise SystemExit(f"table template {table.args[0]} is not defined")
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        axes.append((variable, [float(value) for value in index[0][0].split(",")]))
    return axes


def look_up(table, templates, point):
    axes = table_axes(table, templates)
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    if not axes:
        return rows[0][0]
    weights = []
    for variable, index in axes:
        if variable not in point:
            raise SystemExit(f"no operating point for table variable {variable}")
        x = point[variable]
        upper = max(1, min(len(index) - 1, bisect.bisect_left(index, x)))
        share = (x - index[upper - 1]) / (index[upper] - index[upper - 1])
        weights.append([(upper - 1, 1 - share), (upper, share)])
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(line[i] * w for i, w in weights[0])
    return sum(rows[i][j] * wi * wj for i, wi in weights[0] for j, wj in weights[1])


def nearest(index, target):
    return min(index, key=lambda value: abs(value - target))


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAY_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def model_arcs(path, specified_load=False):
    """Arcs of the model and the point at which to read them."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ns":
        raise SystemExit(f"{path}: time unit {library.attributes.get('time_unit')} is not 1ns")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin

    # Points first: each data port and each clock gets one transition,
    # and each output one load, at an index that all of its tables share.
    indexes = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") in CLOCK_TYPES:
                continue
            clock = timing.attributes.get("related_pin")
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                for variable, index in table_axes(table, templates):
                    owner = {"related_pin_transition": ("transition", clock),
                             "input_net_transition": ("transition", clock),
                             "constrained_pin_transition": ("transition", name),
                             "total_output_net_capacitance": ("load", name)}.get(variable)
                    if owner is None:
                        raise SystemExit(f"{path}: table variable {variable} is not read by this check")
                    indexes.setdefault(owner, []).append({round(value, 7) for value in index})
    transitions = {}
    loads = {}
    for (kind, name), sets in indexes.items():
        shared = set.intersection(*sets)
        if not shared:
            raise SystemExit(f"{path}: the tables of {name} share no {kind} index")
        if kind == "transition":
            transitions[name] = nearest(shared, TARGET_TRANSITION)
        else:
            pin = pins[name]
            own = float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", 0)))
            loads[name] = (TARGET_LOAD + own if specified_load else nearest(shared, TARGET_LOAD + own), own)

    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in CLOCK_TYPES:
                continue
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
                labels = [check]
            elif kind in DELAY_TYPES:
                edge = DELAY_TYPES[kind]
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
                labels = ["output_early" if "sdf_cond" in timing.attributes else "output_late"]
            else:
                raise SystemExit(f"{path}: pin {name} has an arc of type {kind}, which this check does not read")
            point = {"related_pin_transition": transitions.get(clock), "input_net_transition": transitions.get(clock),
                     "constrained_pin_transition": transitions.get(name),
                     "total_output_net_capacitance": loads.get(name, (None,))[0]}
            for table in timing.groups:
                if table.kind in tables:
                    key = (labels[0], name, clock, edge, tables[table.kind])
                    if key in arcs:
                        raise SystemExit(f"{path}: arc {' '.join(key)} is given twice")
                    arcs[key] = look_up(table, templates, point)
    return arcs, transitions, loads


# ------------------------------------------------------------------
# Scan ports and ports held by case analysis
# ------------------------------------------------------------------
def held_ports(sdc):
    """Ports that the mode's constraints hold by case analysis."""
    held = {}
    with open(sdc) as constraints:
        for line in constraints:
            found = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if found:
                for name in found.group(2).split():
                    held[name] = found.group(1)
    return held


def pin_timing_types(path):
    library = read_liberty(path)
    cell = library.find("cell")[0]
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    return {pin.args[0]: [timing.attributes.get("timing_type") for timing in pin.find("timing")] for pin in pins}


def chain_clocks():
    """Clock of each scan chain, in chain order, from the scan settings."""
    clocks = []
    for entry in setting("SCAN_CLOCKS").split():
        clock, count = entry.split(":")
        clocks += [clock] * int(count)
    return clocks


def check_held(label, path, held):
    types = pin_timing_types(path)
    for name, value in sorted(held.items()):
        if name not in types:
            fault(f"{label}: held port {name} is not a pin of the model")
        elif types[name]:
            fault(f"{label}: port {name}, held at {value} in this mode, has arcs {sorted(set(types[name]))}")
    print(f"{label}: ports held by case analysis without arcs: "
          f"{', '.join(f'{name} = {value}' for name, value in sorted(held.items()))}")


def check_scan_arcs(label, arcs):
    """Every chain's input has setup and hold, and its output both
    clock-to-output sides, against the chain's own clock."""
    scan_in, scan_out = setting("SCAN_IN"), setting("SCAN_OUT")
    clocks = chain_clocks()
    counts = {}
    for chain, clock in enumerate(clocks):
        for port, kinds in ((f"{scan_in}[{chain}]", ("setup", "hold")),
                            (f"{scan_out}[{chain}]", ("output_late", "output_early"))):
            for kind in kinds:
                found = [key for key in arcs if key[0] == kind and key[1] == port]
                if not found:
                    fault(f"{label}: {port} has no {kind} arc")
                    continue
                others = sorted({key[2] for key in found} - {clock})
                if others:
                    fault(f"{label}: {port} has {kind} arcs against {others}, its chain runs on {clock}")
                counts[kind] = counts.get(kind, 0) + 1
    print(f"{label}: {len(clocks)} chains; ports with arcs: "
          + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in ("setup", "hold", "output_late", "output_early")))


# ------------------------------------------------------------------
# Block timing
# ------------------------------------------------------------------
def block_timing(corner, sdc, results, work, session, transitions, loads, label, from_def=False):
    points = os.path.join(work, f"points_{label}.tcl")
    report = os.path.join(work, f"port_timing_{label}.txt")
    with open(points, "w") as file:
        file.write(f"# Operating point of the {corner} model's tables, written by check_views.py\n")
        for name, value in sorted(transitions.items()):
            file.write(f"set_input_transition {value} [get_ports {{{name}}}]\n")
        for name, (total, own) in sorted(loads.items()):
            file.write(f"set_load {max(0.0, total - own):.6f} [get_ports {{{name}}}]\n")
    layout = "final.def" if from_def else "final.odb"
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_DB=os.path.join(results, "final.odb"),
                       CHECK_SPEF=os.path.join(results, f"final_{corner}.spef"), CHECK_POINTS=points,
                       CHECK_REPORT=report)
    environment.pop("CHECK_DEF", None)
    if from_def:
        environment["CHECK_DEF"] = os.path.join(results, "final.def")
    for name in (layout, f"final_{corner}.spef"):
        if not os.path.isfile(os.path.join(results, name)):
            fault(f"{label}: {os.path.join(results, name)} is missing, so the block is not timed")
            return None
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(work, f"port_timing_{label}.log")
    try:
        with open(log, "w") as output:
            run = subprocess.run(shlex.split(session), env=environment, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=1200)
    except subprocess.TimeoutExpired:
        fault(f"{label}: the timing session ran out of time (log {log})")
        return None
    if run.returncode != 0 or not os.path.isfile(report):
        fault(f"{label}: the timing session failed with exit {run.returncode} (log {log})")
        return None
    measured = {}
    with open(report) as file:
        for line in file:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6 or words[0] not in ("setup", "hold", "output_early", "output_late"):
                fault(f"{label}: unparsed line of {report}: {line.strip()}")
                continue
            measured[tuple(words[:5])] = float(words[5])
    return measured


def kind_of(key):
    return "clock-to-output" if key[0].startswith("output") else key[0]


def compare(corner, arcs, measured, kinds, note="", reset_misses=None):
    worst = {}
    arcs = {key: value for key, value in arcs.items() if kind_of(key) in kinds}
    measured = {key: value for key, value in measured.items() if kind_of(key) in kinds}
    for key in sorted(set(arcs) | set(measured)):
        if key not in measured:
            fault(f"{corner}: model arc {' '.join(key)} is not timed in the block")
            continue
        if key not in arcs:
            fault(f"{corner}: {' '.join(key)} of the block has no arc in the model")
            continue
        model, block = arcs[key], measured[key]
        difference = model - block
        limit = TOLERANCE_FIXED + TOLERANCE_SHARE * abs(block)
        kind = kind_of(key)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, model, block)
        if abs(difference) > limit:
            text = (f"{corner}: {' '.join(key)}{note} model {model:.4f} ns, block {block:.4f} ns, "
                    f"difference {difference * 1000:+.1f} ps over {limit * 1000:.1f} ps")
            if reset_misses is not None and key[1] in RESET_PORTS:
                print(f"MISS {text}")
                reset_misses.append((abs(difference), text))
            else:
                fault(text)
    print(f"{corner}: {len(arcs)} model arcs, {len(measured)} block values{note}")
    for kind in kinds:
        if kind not in worst:
            fault(f"{corner}: no {kind} values were compared{note}")
            continue
        difference, key, model, block = worst[kind]
        print(f"{corner:<10} {kind + note:<25} worst {difference * 1000:+8.2f} ps at {key[1]} "
              f"({key[0]}, {key[2]} {key[3]}, data {key[4]}): model {model:.5f}, block {block:.5f} ns")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed block.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--session", required=True, help="command that runs the port timing session")
    parser.add_argument("--engine-session", required=True,
                        help="command that runs the same session in sign-off's timing engine, from the DEF")
    parser.add_argument("--work", required=True, help="folder for the session's points, reports and logs")
    parser.add_argument("--power-config", required=True, help="sign-off configuration with the power sources")
    parser.add_argument("--func-sdc", required=True, help="constraints of the main models")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift models")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("files", nargs="+", help="view files that must exist and hold something")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    for path in options.files:
        if not os.path.isfile(path):
            fault(f"view {path} is missing")
        elif os.path.getsize(path) == 0:
            fault(f"view {path} is empty")
    missing = [corner for corner in CORNERS if corner not in options.corners]
    if missing:
        fault(f"corners {missing} are not checked")

    try:
        check_abstract(options.views, options.results, options.design, options.power_config)
        die, _ = read_def_pins(os.path.join(options.results, "final.def"))
        check_grid(options.views, options.design, die[2] - die[0], die[3] - die[1])
    except (OSError, SystemExit, ValueError, KeyError, IndexError) as error:
        fault(f"abstract and grid view not checked: {error}")

    print(f"tolerance {TOLERANCE_FIXED * 1000:.0f} ps + {TOLERANCE_SHARE * 100:.0f}% of the block's value")
    reset_misses = []
    for mode, prefix, sdc in (("func", "", options.func_sdc), ("shift", "shift_", options.shift_sdc)):
        try:
            held = held_ports(sdc)
        except OSError as error:
            fault(f"{mode}: constraints not read: {error}")
            continue
        if mode == "shift":
            for name in (setting("SCAN_ENABLE"), "test_mode"):
                if held.get(name) != "1":
                    fault(f"shift: {sdc} does not hold {name} at 1")
        for corner in options.corners:
            label = f"{mode} {corner}"
            model = os.path.join(options.views, f"{options.design}_{prefix}{corner}.lib")
            try:
                arcs, transitions, loads = model_arcs(model)
                specified, _, specified_loads = model_arcs(model, specified_load=True)
                check_held(label, model, held)
            except (OSError, SystemExit, ValueError, KeyError, IndexError) as error:
                fault(f"{label}: model not read: {error}")
                continue
            if mode == "shift":
                check_scan_arcs(label, arcs)
            external = [max(0.0, total - own) for total, own in loads.values()]
            print(f"{label}: port and clock transitions {sorted(set(transitions.values()))} ns, "
                  f"{len(loads)} output loads of {min(external, default=0):.4f} to {max(external, default=0):.4f} pF "
                  f"besides the pin's own")
            measured = block_timing(corner, sdc, options.results, options.work, options.session, transitions, loads,
                                    f"{prefix}{corner}")
            if measured is not None:
                compare(label, arcs, measured, ("setup", "hold", "clock-to-output"))
            measured = block_timing(corner, sdc, options.results, options.work, options.session, transitions,
                                    specified_loads, f"{prefix}{corner}_specified_load")
            if measured is not None:
                compare(label, specified, measured, ("clock-to-output",), f" at {TARGET_LOAD * 1000:.0f} fF")
            # The same arcs in sign-off's timing engine, which reads the DEF
            measured = block_timing(corner, sdc, options.results, options.work, options.engine_session, transitions,
                                    loads, f"{prefix}{corner}_engine", from_def=True)
            if measured is not None:
                compare(label, arcs, measured, ("setup", "hold", "clock-to-output"), " (sign-off's engine)",
                        reset_misses if mode == "shift" else None)

    # Misses of the shift models at the resets in sign-off's engine
    try:
        rows = pending.read(setting("PENDING_LIST"))
    except SystemExit as error:
        fault(str(error))
        rows = {}
    worst = max(reset_misses, default=None)
    text = (f"shift models at the resets in sign-off's engine: {len(reset_misses)} arcs over the tolerance"
            + (f", worst {worst[1]}" if worst else ""))
    pending.judge(lambda ok, line: print(f"PASS {line}") if ok else fault(line), rows, SHIFT_RESET_KEY,
                  not reset_misses, text)

    if faults:
        print(f"{len(faults)} view checks failed")
        return 1
    print("view checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
