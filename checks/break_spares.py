#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan

parser = argparse.ArgumentParser(description="writes a copy of a placed DEF with its spare clusters misplaced")
parser.add_argument("recipe", type=Path, help="one edit a line: unfix, halo or drop, then a region")
parser.add_argument("def_file", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"break spares: FAIL {reason}")
    sys.exit(1)


for path in [args.recipe, args.def_file, *floorplan.lef_files()]:
    if not path.is_file():
        fail(f"missing {path}")
masters = floorplan.read_lef(floorplan.lef_files())
design = floorplan.read_def(args.def_file)
if design["nets"] is None or design["regions"] is None:
    fail(f"no nets or no regions in {args.def_file}")
components = design["components"]
units = design["units"]

# CLUSTERS BY REGION
clusters = {}
for cluster in floorplan.find_spares(design, masters):
    middle = floorplan.centre(cluster["cells"], components, masters, units)
    region = next((region for region, boxes in design["regions"].items()
                   if any(floorplan.inside(box, middle) for box in boxes)), None)
    clusters.setdefault(region, []).append((middle, cluster["cells"]))
for found in clusters.values():
    found.sort()

# EDITS
status = {}
moves = {}
dropped = set()
taken = set()
srams = floorplan.srams(design, masters)
if not srams:
    fail(f"no SRAM in {args.def_file}")
count = 0
for line in args.recipe.read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 2 or words[0] not in ("unfix", "halo", "drop"):
        fail(f"unknown edit: {' '.join(words)}")
    action, region = words
    free = [(middle, cells) for middle, cells in clusters.get(region, []) if cells[0] not in taken]
    if not free:
        fail(f"no spare cluster left in region {region}")
    chosen = free if action == "drop" else free[:1]
    taken.update(cells[0] for _, cells in chosen)
    if action == "unfix":
        status.update((name, "PLACED") for name in chosen[0][1])
    elif action == "drop":
        dropped.update(name for _, cells in chosen for name in cells)
    else:
        # A column of cells against the right side of the nearest SRAM, inside its halo
        middle, cells = chosen[0]
        _, _, box = min(srams, key=lambda sram: abs(sram[2][0] - middle[0]) + abs(sram[2][1] - middle[1]))
        for row, name in enumerate(cells):
            moves[name] = (box[2], box[1] + row * 270)
    count += 1
if count == 0:
    fail(f"no edit in {args.recipe}")

# COMPONENTS AND NETS
text = args.def_file.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND NETS")
lines = []
section = None
for line in text[start:end].split("\n"):
    words = line.split()
    if words and words[0].isupper() and words[0] != "END":
        section = words[0]
    if line.startswith("COMPONENTS "):
        line = f"COMPONENTS {int(words[1]) - len(dropped)} ;"
    elif section == "COMPONENTS" and words[:1] == ["-"]:
        name = words[1]
        if name in dropped:
            continue
        if name in status:
            line = line.replace("+ FIXED (", f"+ {status[name]} (")
        if name in moves:
            line = re.sub(r"\( -?\d+ -?\d+ \)", "( %d %d )" % moves[name], line, count=1)
    elif section == "NETS" and dropped:
        line = re.sub(r"\( (\S+) (\S+) \) ?", lambda match: "" if match.group(1) in dropped else match.group(0), line)
    lines.append(line)
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text[:start] + "\n".join(lines) + text[end:])
print(f"break spares: {args.out} from {args.def_file}, {len(status)} cells unfixed, {len(moves)} moved, "
      f"{len(dropped)} removed")
