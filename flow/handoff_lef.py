#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = 1000  # database units per um

parser = argparse.ArgumentParser(description="opens the abstract's obstructions around its own pins")
parser.add_argument("abstract", type=Path, help="the router's abstract, each used layer obstructed over the die")
parser.add_argument("out", type=Path)
parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for each layer's pitch")
args = parser.parse_args()


def fail(reason):
    print(f"handoff abstract: FAIL {reason}")
    sys.exit(1)


for path in (args.abstract, args.tech):
    if not path.is_file():
        fail(f"missing {path}")


def units(value):
    return round(float(value) * UNITS)


def microns(value):
    return f"{value / UNITS:g}"


# PITCHES AND WIDTHS
# The first pitch of a layer, which on M2 is the row's first and last track.
pitches = {}
widths = {}
for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", args.tech.read_text(), re.M | re.S):
    body = match.group(2)
    if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if pitch and width:
            pitches[match.group(1)] = units(pitch.group(1))
            widths[match.group(1)] = width.group(1)

# ABSTRACT
text = args.abstract.read_text()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
if not size or not obstruction:
    fail(f"no SIZE or OBS in {args.abstract}")
width, height = units(size.group(1)), units(size.group(2))

holes = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            if layer not in pitches:
                fail(f"pin {pin.group(1)} is on {layer}, which has no routing pitch")
            x0, y0, x1, y1 = (units(value) for value in words[1:5])
            pitch = pitches[layer]
            holes.setdefault(layer, []).append((max(0, x0 - pitch), max(0, y0 - pitch),
                                                min(width, x1 + pitch), min(height, y1 + pitch)))


# DIE LESS THE HOLES
# Vertical slabs between the holes' edges, each covered where no hole spans it, and equal
# neighbouring slabs joined into one rectangle.
def uncovered(intervals, low, high):
    free = []
    position = low
    for start, end in sorted(intervals):
        if start > position:
            free.append((position, start))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    return free


def die_less(holes_of_layer):
    edges = sorted({0, width, *(x for hole in holes_of_layer for x in (hole[0], hole[2]))})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = [(hole[1], hole[3]) for hole in holes_of_layer if hole[0] <= left and hole[2] >= right]
        free = uncovered(spans, 0, height)
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1] = (slabs[-1][0], right, free)
        else:
            slabs.append((left, right, free))
    return [(left, bottom, right, top) for left, right, free in slabs for bottom, top in free]


lines = []
layer = None
opened = 0
for line in obstruction.group(1).splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        # A router spaces to an obstruction as to metal of its drawn width, and the opened layers'
        # obstructions are wide, which asks 0.072 um on M4 and M5 against the 0.048 um opening.
        # The block draws nothing wider than the minimum on M4 and M5 within 2.1 um of its edges,
        # and nothing on M9 beside its straps, so these obstructions count as minimum-width metal.
        if layer in holes:
            line = f"{line[:len(line) - len(line.lstrip())]}LAYER {layer} DESIGNRULEWIDTH {widths[layer]} ;"
        lines.append(line)
        continue
    if words[:1] != ["RECT"] or layer not in holes:
        lines.append(line)
        continue
    if [units(value) for value in words[1:5]] != [0, 0, width, height]:
        fail(f"obstruction on {layer} is not the whole die: {line.strip()}")
    indent = line[:len(line) - len(line.lstrip())]
    for x0, y0, x1, y1 in die_less(holes[layer]):
        lines.append(f"{indent}RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;")
    opened += 1

missing = sorted(set(holes) - {line.split()[1] for line in lines if line.split()[:1] == ["LAYER"]})
if missing:
    fail(f"no obstruction on the pin layers {', '.join(missing)}")
args.out.write_text(text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):])
pins = sum(len(shapes) for shapes in holes.values())
print(f"handoff abstract: {args.out}, {pins} pin shapes cleared by one pitch on {', '.join(sorted(holes))}, "
      f"{opened} die-sized obstructions opened")
