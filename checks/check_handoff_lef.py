#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from netlist_ports import port_bits

EDGE_TOLERANCE = 0.001  # um
PAIR_TOLERANCE = 0.01  # um, on the notes' two decimals
PAIR_HEADING = "M9 pair, x um"

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path, help="the block's abstract")
parser.add_argument("--netlist", type=Path, required=True, help="for the ports and their directions")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="for the die and the layers in use")
parser.add_argument("--settings", type=Path, action="append",
                    help="for the pin plan, flow/settings.tcl if not given; a later file's values replace an earlier's")
parser.add_argument("--limits", type=Path, default=Path("signoff/lionfish_cac.limits.toml"))
parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for each layer's routing pitch")
parser.add_argument("--notes", type=Path, default=Path("doc/integration.rst"), help="for the M9 pairs of the IR drop section")
parser.add_argument("--section", default="IR drop", help="the title of the notes' section with the M9 pairs")
parser.add_argument("--top", default="lionfish_cac")
args = parser.parse_args()


def fail(reason):
    print(f"handoff LEF: FAIL {reason} ({args.lef})")
    sys.exit(1)


args.settings = args.settings or [Path("flow/settings.tcl")]
for path in (args.lef, args.netlist, args.def_file, *args.settings, args.limits, args.notes, args.tech):
    if not path.is_file():
        fail(f"missing {path}")

# PLAN
# The files are searched from the last, so an outline's settings come before the default's.
settings = "\n".join(path.read_text() for path in reversed(args.settings))
settings_names = " and ".join(str(path) for path in args.settings)
plan = re.search(r"^set pin_plan \{(.*?)^\}", settings, re.M | re.S)
if not plan:
    fail(f"no pin_plan in {settings_names}")
pin_plan = []
for line in plan.group(1).splitlines():
    match = re.match(r"\s*(\w+)\s+(\w+)\s+\{(.*)\}", line)
    if match:
        pin_plan.append((match.group(1), match.group(2), match.group(3).split()))
supply_layer = tomllib.loads(args.limits.read_text())["routing"]["top_supply_layer"]


def setting(name):
    match = re.search(rf"^set {name} ([\d.]+)\s*$", settings, re.M)
    if not match:
        fail(f"no {name} in {settings_names}")
    return float(match.group(1))


strap_width = setting("m9_strap_width")
pair_gap = setting("m9_pair_gap")


# M9 PAIRS OF THE NOTES
# The centre of each pair, from the first column of the table in the IR drop section whose
# heading starts with PAIR_HEADING.
def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n([-~])\1+\n(.*?)(?=^[^\n]+\n[-=~]{{3,}}\n|\Z)", text, re.M | re.S)
    return match.group(2) if match else None


def pair_centres(text):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if not line.startswith(PAIR_HEADING) or index == 0 or not lines[index - 1].startswith("="):
            continue
        width = len(lines[index - 1].split()[0])
        centres = []
        for row in lines[index + 2:]:
            if row.startswith("="):
                return centres
            cell = row[:width].strip()
            if not cell or cell == "total":
                continue
            try:
                centres.append(float(cell))
            except ValueError:
                fail(f"M9 pair '{cell}' of the IR drop table in {args.notes} is no number")
        fail(f"the IR drop table in {args.notes} does not end")
    return []


ir_drop = section(args.notes.read_text(), args.section)
if ir_drop is None:
    fail(f"no section {args.section} in {args.notes}")
pairs = pair_centres(ir_drop)
if not pairs:
    fail(f"no table headed '{PAIR_HEADING}' in the IR drop section of {args.notes}")


def planned(name):
    for edge, layer, patterns in pin_plan:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layer
    return None


# PORTS
ports = port_bits(args.netlist, args.top)
if not ports:
    fail(f"no ports of {args.top} in {args.netlist}")

# DIE AND LAYERS OF THE LAYOUT
units = 1000.0
die = None
used_layers = set()
with args.def_file.open() as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        used_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|LAYER)\s+(M\d+)\b", line))
if die is None:
    fail(f"no DIEAREA in {args.def_file}")

# ABSTRACT
text = args.lef.read_text()
macros = re.findall(rf"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
if [name for name, _ in macros] != [args.top]:
    fail(f"the abstract holds {[name for name, _ in macros]}, not {args.top} alone")
body = macros[0][1]
if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
    fail("the macro is no CLASS BLOCK")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
width, height = die[2] - die[0], die[3] - die[1]
if not size or abs(float(size.group(1)) - width) > EDGE_TOLERANCE or abs(float(size.group(2)) - height) > EDGE_TOLERANCE:
    fail(f"SIZE {size.groups() if size else None} differs from the die, {width:g} by {height:g}")


def shapes(section):
    found = []
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, *(float(value) for value in words[1:5])))
    return found


pins = {}
for name, section in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    direction = re.search(r"DIRECTION\s+(\w+)", section)
    use = re.search(r"USE\s+(\w+)", section)
    pins[name] = {
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes(section),
    }
obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
obstructed = {layer for layer, *_ in shapes(obstruction.group(1))} if obstruction else set()

# PINS
problems = []
supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
for name in sorted(set(ports) - set(pins)):
    problems.append(f"{name} has no pin")
for name in sorted(set(pins) - set(ports) - supplies):
    problems.append(f"{name} is no port of {args.top}")

edges = {"west": (0, 0.0), "east": (0, width), "south": (1, 0.0), "north": (1, height)}
for name in sorted(set(ports) & set(pins)):
    pin = pins[name]
    if pin["direction"] != ports[name]:
        problems.append(f"{name} is {pin['direction'] or 'without direction'}, the netlist has {ports[name]}")
    target = planned(name)
    if target is None:
        problems.append(f"{name} is in no group of the pin plan")
        continue
    edge, layer = target
    axis, line = edges[edge]
    if not pin["shapes"]:
        problems.append(f"{name} has no shape")
    for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
        low, high = (x0, x1) if axis == 0 else (y0, y1)
        if shape_layer != layer:
            problems.append(f"{name} is on {shape_layer}, planned on {layer}")
        elif min(abs(low - line), abs(high - line)) > EDGE_TOLERANCE:
            problems.append(f"{name} does not reach the {edge} edge")

for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in pins or pins[name]["use"] != use:
        problems.append(f"no {use} pin {name}")
        continue
    layers = {layer for layer, *_ in pins[name]["shapes"]}
    if layers != {supply_layer}:
        problems.append(f"{name} is on {', '.join(sorted(layers)) or 'no layer'}, not on {supply_layer} alone")

# M9 SUPPLY PINS
# VDD lies west of the pair's centre and VSS east. A net that is not on the supply layer at all
# has been reported above, and its pairs are not listed again.
offsets = {"VDD": -(pair_gap + strap_width) / 2, "VSS": (pair_gap + strap_width) / 2}
for name, offset in offsets.items():
    straps = [shape for shape in pins.get(name, {}).get("shapes", []) if shape[0] == supply_layer]
    if not straps:
        continue
    covered = set()
    for _, x0, y0, x1, y1 in sorted(straps, key=lambda shape: shape[1]):
        centre = (x0 + x1) / 2 - offset
        if abs(x1 - x0 - strap_width) > EDGE_TOLERANCE:
            problems.append(f"{name} pin at x {x0:g} to {x1:g} um is {x1 - x0:g} um wide, not {strap_width:g}")
        near = [index for index, pair in enumerate(pairs) if abs(pair - centre) <= PAIR_TOLERANCE]
        if near:
            covered.update(near)
        else:
            problems.append(f"{name} pin at x {x0:g} to {x1:g} um belongs to no listed M9 pair (centre {centre:.3f} um)")
    for index, pair in enumerate(pairs):
        if index not in covered:
            problems.append(f"M9 pair at {pair:g} um has no {name} pin")

# OBSTRUCTIONS
for layer in sorted(used_layers - obstructed, key=lambda name: int(name[1:])):
    problems.append(f"no obstruction on {layer}, which the layout uses")


# CLEARANCE
# A router reaches a pin only where no obstruction of its own layer covers it, so each pin shape
# stands clear of them by one routing pitch, and the obstructions cover the rest of the die.
def dbu(value):
    return round(value * 1000)


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


pitches = {}
for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", args.tech.read_text(), re.M | re.S):
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
    if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M) and pitch:
        pitches[match.group(1)] = dbu(float(pitch.group(1)))
blocked = {}
for layer, *rect in shapes(obstruction.group(1)) if obstruction else []:
    blocked.setdefault(layer, []).append(tuple(dbu(value) for value in rect))
die_box = (0, 0, dbu(width), dbu(height))
cleared = {}
for name in sorted(pins):
    for layer, *rect in pins[name]["shapes"]:
        if layer not in pitches:
            problems.append(f"{name} is on {layer}, which has no routing pitch")
            continue
        x0, y0, x1, y1 = (dbu(value) for value in rect)
        pitch = pitches[layer]
        clear = (max(0, x0 - pitch), max(0, y0 - pitch), min(die_box[2], x1 + pitch), min(die_box[3], y1 + pitch))
        cleared.setdefault(layer, []).append(clear)
        for other in blocked.get(layer, []):
            if min(x1, other[2]) > max(x0, other[0]) and min(y1, other[3]) > max(y0, other[1]):
                problems.append(f"{name} at {rect[0]:g} {rect[1]:g} lies under an obstruction on {layer}")
                break
            if min(clear[2], other[2]) > max(clear[0], other[0]) and min(clear[3], other[3]) > max(clear[1], other[1]):
                problems.append(f"{name} at {rect[0]:g} {rect[1]:g} is within one pitch ({pitch / 1000:g} um) "
                                f"of an obstruction on {layer}")
                break
for layer in sorted(used_layers & obstructed, key=lambda name: int(name[1:])):
    open_area = die_box[2] * die_box[3] - union_area(blocked[layer] + cleared.get(layer, []))
    if open_area > 0:
        problems.append(f"{open_area / 1e6:.3f} um2 of {layer} outside the pins' clearance is not obstructed")

if problems:
    print(f"handoff LEF: FAIL {len(problems)} problems ({args.lef})")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1)
signal_count = len(pins) - len(supplies)
strap_count = "/".join(sorted({str(len(pins[name]["shapes"])) for name in ("VDD", "VSS")}))
metals = sorted(used_layers, key=lambda name: int(name[1:]))
print(f"handoff LEF: PASS {signal_count} signal pins for {len(ports)} ports on their planned edges and layers, "
      f"VDD and VSS on {supply_layer} at the {len(pairs)} listed pairs with {strap_count} straps each, "
      f"obstructions on {metals[0]} to {metals[-1]} clear of every pin by one pitch of its layer ({args.lef})")
