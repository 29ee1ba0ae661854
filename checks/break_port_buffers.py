#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan

parser = argparse.ArgumentParser(description="writes a copy of a DEF with input port buffers moved or left movable")
parser.add_argument("recipe", type=Path, help="one edit a line: move PORT DX DY (um), or unfix PORT")
parser.add_argument("def_file", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"break port buffers: FAIL {reason}")
    sys.exit(1)


for path in [args.recipe, args.def_file, *floorplan.lef_files()]:
    if not path.is_file():
        fail(f"missing {path}")
masters = floorplan.read_lef(floorplan.lef_files())
design = floorplan.read_def(args.def_file)
if design["nets"] is None:
    fail(f"no nets in {args.def_file}")
components = design["components"]
units = design["units"]
pin_net, _, net_loads = floorplan.connectivity(design, masters)
pins = {floorplan.plain(name): name for name in design["pins"]}


# FIRST CELLS
def first_cell(port):
    name = pins.get(port)
    if name is None or design["pins"][name]["box"] is None:
        fail(f"no placed pin {port}")
    cells = [owner for owner, _ in net_loads.get(pin_net.get(("PIN", name)), []) if owner != "PIN"]
    if not cells:
        fail(f"pin {port} drives no cell")
    box = design["pins"][name]["box"]
    return min(cells, key=lambda cell: floorplan.gap(floorplan.cell_box(components[cell], masters, units), box))


# EDITS
moves = {}
status = {}
for line in args.recipe.read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "move" and len(words) == 4:
        cell = first_cell(words[1])
        x, y = components[cell]["at"]
        moves[cell] = (x + round(float(words[2]) * units), y + round(float(words[3]) * units))
    elif words[0] == "unfix" and len(words) == 2:
        status[first_cell(words[1])] = "PLACED"
    else:
        fail(f"unknown edit: {' '.join(words)}")
if not moves and not status:
    fail(f"no edit in {args.recipe}")

# COMPONENTS
text = args.def_file.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
lines = []
for line in text[start:end].split("\n"):
    words = line.split()
    if words[:1] == ["-"]:
        name = words[1]
        if name in moves:
            line = re.sub(r"\( -?\d+ -?\d+ \)", "( %d %d )" % moves[name], line, count=1)
        if name in status:
            line = line.replace("+ FIXED (", f"+ {status[name]} (")
    lines.append(line)
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text[:start] + "\n".join(lines) + text[end:])
print(f"break port buffers: {args.out} from {args.def_file}, {len(moves)} moved, {len(status)} unfixed")
