#!/usr/bin/env python3
import argparse
from pathlib import Path

from straps import block_straps, count_vias, def_instances, def_sections, def_vias, fail, supply_vias, tech_vias

parser = argparse.ArgumentParser(description="counts the V9 vias that land on each M9 supply strap of each block instance in a top's DEF")
parser.add_argument("def_file", type=Path)
parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
parser.add_argument("--tech", type=Path, required=True, help="the technology LEF, for its fixed vias")
parser.add_argument("--cell", default="lionfish_cac")
parser.add_argument("--instances", nargs="+", required=True)
parser.add_argument("--table", type=Path, help="strap table to write")
args = parser.parse_args()
tag = "trial straps"

for path in (args.def_file, args.lef, args.tech):
    if not path.is_file():
        fail(tag, f"{path} is missing")
size, straps = block_straps(args.lef.read_text(), args.cell, tag)
scale, sections = def_sections(args.def_file.read_text(), tag)
vias = def_vias(sections["VIAS"], scale, tech_vias(args.tech.read_text()), tag)
instances = def_instances(sections["COMPONENTS"], args.cell, scale)
for name in args.instances:
    if name not in instances:
        fail(tag, f"{name} is not a placed {args.cell} in {args.def_file}")
placed = supply_vias(sections["SPECIALNETS"], vias, scale, tag)
if not placed:
    fail(tag, f"no V9 via in the supply nets of {args.def_file}")
counts = count_vias({name: instances[name] for name in args.instances}, size, straps, placed, vias, tag)

# TABLE
lines = ["instance  net  strap  x from um  x to um  V9 vias  other net's vias"]
problems = []
for (inst, net, index), (box, own, other) in sorted(counts.items()):
    lines.append(f"{inst:<9} {net:<4} {index + 1:>5}  {box[0]:>9.3f}  {box[2]:>7.3f}  {own:>7}  {other:>16}")
    if own == 0:
        problems.append(f"{inst} {net} strap {index + 1} at x {box[0]:.3f} to {box[2]:.3f} um has no V9 via")
    if other:
        problems.append(f"{inst} {net} strap {index + 1} at x {box[0]:.3f} um takes {other} vias of the other net")
if args.table:
    args.table.write_text("\n".join(lines) + "\n")
per_strap = [own for _, own, _ in counts.values()]
summary = (f"{len(counts)} straps of {len(args.instances)} instances "
           f"({', '.join(f'{net} {len(rects)}' for net, rects in straps.items())} each)")
if problems:
    print(f"{tag}: FAIL {len(problems)} problems on {summary}")
    for problem in problems:
        print(f"  {problem}")
    raise SystemExit(1)
print(f"{tag}: PASS {summary}, each with V9 vias of its own net (fewest {min(per_strap)}, most {max(per_strap)})")
