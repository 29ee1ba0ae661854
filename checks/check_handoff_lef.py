#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from netlist_ports import port_bits

EDGE_TOLERANCE = 0.001  # um

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path, help="the block's abstract")
parser.add_argument("--netlist", type=Path, required=True, help="for the ports and their directions")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="for the die and the layers in use")
parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"), help="for the pin plan")
parser.add_argument("--limits", type=Path, default=Path("signoff/lionfish_cac.limits.toml"))
parser.add_argument("--top", default="lionfish_cac")
args = parser.parse_args()


def fail(reason):
    print(f"handoff LEF: FAIL {reason} ({args.lef})")
    sys.exit(1)


for path in (args.lef, args.netlist, args.def_file, args.settings, args.limits):
    if not path.is_file():
        fail(f"missing {path}")

# PLAN
settings = args.settings.read_text()
plan = re.search(r"^set pin_plan \{(.*?)^\}", settings, re.M | re.S)
if not plan:
    fail(f"no pin_plan in {args.settings}")
pin_plan = []
for line in plan.group(1).splitlines():
    match = re.match(r"\s*(\w+)\s+(\w+)\s+\{(.*)\}", line)
    if match:
        pin_plan.append((match.group(1), match.group(2), match.group(3).split()))
supply_layer = tomllib.loads(args.limits.read_text())["routing"]["top_supply_layer"]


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

# OBSTRUCTIONS
for layer in sorted(used_layers - obstructed, key=lambda name: int(name[1:])):
    problems.append(f"no obstruction on {layer}, which the layout uses")

if problems:
    print(f"handoff LEF: FAIL {len(problems)} problems ({args.lef})")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1)
signal_count = len(pins) - len(supplies)
metals = sorted(used_layers, key=lambda name: int(name[1:]))
print(f"handoff LEF: PASS {signal_count} signal pins for {len(ports)} ports on their planned edges and layers, "
      f"VDD and VSS on {supply_layer}, obstructions on {metals[0]} to {metals[-1]} ({args.lef})")
