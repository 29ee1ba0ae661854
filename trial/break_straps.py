#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from straps import block_straps, count_vias, def_instances, def_sections, def_vias, fail, supply_vias, tech_vias

parser = argparse.ArgumentParser(description="writes a copy of a top's DEF with the V9 vias of the straps that a recipe names taken out")
parser.add_argument("recipe", type=Path, help="one line a strap: drop INSTANCE NET INDEX, the index counted from the west from 1")
parser.add_argument("def_file", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--lef", type=Path, required=True)
parser.add_argument("--tech", type=Path, required=True)
parser.add_argument("--cell", default="lionfish_cac")
args = parser.parse_args()
tag = "break straps"

text = args.def_file.read_text()
size, straps = block_straps(args.lef.read_text(), args.cell, tag)
scale, sections = def_sections(text, tag)
vias = def_vias(sections["VIAS"], scale, tech_vias(args.tech.read_text()), tag)
instances = def_instances(sections["COMPONENTS"], args.cell, scale)
placed = supply_vias(sections["SPECIALNETS"], vias, scale, tag)
counts = count_vias(instances, size, straps, placed, vias, tag)

targets = []
for line in args.recipe.read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 4 or words[0] != "drop" or (words[1], words[2], int(words[3]) - 1) not in counts:
        fail(tag, f"cannot follow '{line}'")
    targets.append((words[1], words[2], int(words[3]) - 1))

# A via line of the supply nets gives the via's point before its name.
start = text.index("\nSPECIALNETS")
end = text.index("\nEND SPECIALNETS")
lines = text[start:end].split("\n")
net = None
removed = 0
for number, line in enumerate(lines):
    head = re.match(r"\s*- (\S+)", line)
    if head:
        net = head.group(1)
    match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", line)
    if not match or match.group(3) not in vias or vias[match.group(3)] is None:
        continue
    x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
    cx0, cy0, cx1, cy1 = vias[match.group(3)]
    for inst, strap_net, index in targets:
        box = counts[(inst, strap_net, index)][0]
        if net == strap_net and x + cx0 >= box[0] - 1e-6 and x + cx1 <= box[2] + 1e-6 and \
                y + cy0 >= box[1] - 1e-6 and y + cy1 <= box[3] + 1e-6:
            lines[number] = line[:match.start(3)].rstrip()
            removed += 1
expected = sum(counts[target][1] for target in targets)
if removed != expected:
    fail(tag, f"took out {removed} vias of the {expected} on the named straps")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text[:start] + "\n".join(lines) + text[end:])
print(f"{tag}: took out {removed} V9 vias from {len(targets)} straps into {args.out}")
