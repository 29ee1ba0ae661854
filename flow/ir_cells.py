#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from bisect import bisect_left
from pathlib import Path

VOLTS = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that sign-off read")
parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder, with NET.voltage.csv")
parser.add_argument("--loads", type=Path, help="cell, master and load in fF, one cell a line")
parser.add_argument("--cells", nargs="*", default=["sram_clock_*", "u_line_buffer.u_sram_gate.u_icg",
                                                    "u_root_gate.u_icg", "clkbuf_0_*"])
parser.add_argument("--worst", type=int, default=5, help="worst logic cells listed for each rail")
args = parser.parse_args()


def fail(reason):
    print(f"ir cells: FAIL {reason}")
    sys.exit(1)


for path in [args.def_file] + [args.ir / f"{net}.voltage.csv" for net in ("VDD", "VSS")]:
    if not path.is_file():
        fail(f"missing {path}")

# STACKS
# Each stack ends in a VIA23 on a rail of its own net, under an M9 strap.
units = 1000.0
stacks = {"VDD": {}, "VSS": {}}
net = None
with args.def_file.open() as stream:
    in_special = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA23\S*", line)
            if match and net in stacks:
                x, y = int(match.group(1)), int(match.group(2))
                stacks[net].setdefault(y, []).append(x / units)
for net in stacks:
    if not stacks[net]:
        fail(f"no stacks of {net} in {args.def_file}")
    for y in stacks[net]:
        stacks[net][y].sort()


def stack_distance(net, x, y):
    row = stacks[net].get(round(y * units))
    if not row:
        return None
    at = bisect_left(row, x)
    return min(abs(row[i] - x) for i in (at - 1, at) if 0 <= i < len(row))


# DROPS
drops = {}
for net in ("VDD", "VSS"):
    with (args.ir / f"{net}.voltage.csv").open() as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            volts = float(row["Voltage"])
            drop = (VOLTS - volts) if net == "VDD" else volts
            drops.setdefault(name, {})[net] = (drop * 1000.0, float(row["X location"]), float(row["Y location"]))
if not drops:
    fail("no instances in the voltage files")

# POWER
# The analysis script of the ir check lists the power that it gave each cell.
watts = {}
script = args.ir / "VSS.tcl"
if script.is_file():
    listed = re.search(r"set ::so::watts \[list (.*?)\]\n", script.read_text(), re.S)
    if listed:
        tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', listed.group(1))
        watts = {tokens[i].replace("\\", ""): float(tokens[i + 1]) for i in range(0, len(tokens) - 1, 2)}
if not watts:
    fail(f"no cell power in {script}")

loads = {}
if args.loads:
    if not args.loads.is_file():
        fail(f"missing {args.loads}")
    for line in args.loads.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            loads[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))


def describe(name):
    entry = drops[name]
    master, load = loads.get(name, ("", None))
    power = watts.get(name)
    columns = [name, master, f"{entry['VSS'][1]:.2f}", f"{entry['VSS'][2]:.2f}",
               "" if load is None else f"{load:.1f}", "" if power is None else f"{power * 1e6:.1f}"]
    for net in ("VDD", "VSS"):
        drop, x, y = entry[net]
        distance = stack_distance(net, x, y)
        columns += [f"{drop:.2f}", "-" if distance is None else f"{distance:.2f}"]
    return columns


header = ["cell", "master", "x um", "y um", "load fF", "power uW", "VDD mV", "to VDD um", "VSS mV", "to VSS um"]
rows = [describe(name) for name in sorted(drops)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cells) and len(drops[name]) == 2]
if not rows:
    fail("none of the named cells is in the voltage files")

# WORST CELLS
# Fill, taps and edge cells share the rail of the cell beside them and are
# left out.
skip = re.compile(r"^(FILLER|PHY_EDGE|TAP|DECAP)")
for net in ("VDD", "VSS"):
    ranked = sorted((entry[net][0], name) for name, entry in drops.items()
                    if net in entry and len(entry) == 2 and not skip.match(name))
    for _, name in ranked[::-1][:args.worst]:
        row = describe(name)
        row[0] = f"{row[0]} (worst {net})"
        rows.append(row)

widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
