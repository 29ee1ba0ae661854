#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{")
FALL_ARC = "timing_type : combinational_fall;"
CONDITION = 'when : "(ENA) + (!ENA * SE)";'

parser = argparse.ArgumentParser(description="copies a Liberty file with the clock gates' conditional fall arc made plain")
parser.add_argument("source", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"handoff Liberty: FAIL {reason}")
    sys.exit(1)


if not args.source.is_file():
    fail(f"missing {args.source}")

# CLOCK GATES
# Only the fall arc's condition goes, in cells marked as clock gates. Its power groups and pulse
# width checks keep the same condition.
kept = []
group = None
depth = 0
cell = None
gates = {}
for line in args.source.read_text().splitlines(keepends=True):
    text = line.strip()
    if group is None:
        match = CELL.match(text)
        if match and depth == 1:
            cell = match.group(1)
        elif text.startswith("clock_gating_integrated_cell") and cell:
            gates[cell] = 0
        elif cell in gates and TIMING.match(text):
            group, start = [], depth
    (kept if group is None else group).append(line)
    depth += line.count("{") - line.count("}")
    if group is not None and depth == start:
        texts = [entry.strip() for entry in group]
        if FALL_ARC in texts and CONDITION in texts:
            del group[texts.index(CONDITION)]
            gates[cell] += 1
        kept += group
        group = None

if depth != 0 or group is not None:
    fail(f"unbalanced braces in {args.source}")
if not gates:
    fail(f"no clock gate in {args.source}")
wrong = [name for name, count in gates.items() if count != 1]
if wrong:
    fail(f"{len(wrong)} clock gates without exactly one conditional fall arc, {wrong[0]} first")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("".join(kept))
print(f"handoff Liberty: wrote {args.out}, fall arc made plain in {len(gates)} clock gates")
