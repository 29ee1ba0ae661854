import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
CLOCK_TREE = re.compile(r"^(clkbuf|sram_clock|wake_clock)")
HOLD = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(SDFH|DFF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeregfile")
TOLERANCE_MW = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off power run")
parser.add_argument("netlist", type=Path, help="final netlist of the same layout")
parser.add_argument("--report", type=Path, help="report.json of the run (default: two folders above the table)")
args = parser.parse_args()
report = args.report or args.instances.parent.parent / "report.json"


def fail(reason):
    print(f"power split: FAIL {reason}")
    sys.exit(1)


for path in (args.instances, args.netlist, report):
    if not path.is_file():
        fail(f"missing {path}")

# NETLIST
text = args.netlist.read_text()
types = {}
inputs = defaultdict(list)
outputs = defaultdict(list)
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if match.group(1) == "module":
        continue
    name = match.group(2).lstrip("\\")
    types[name] = match.group(1)
    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
        nets = re.findall(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
        (outputs if pin in OUTPUT_PINS else inputs)[name].extend(nets)
if not types:
    fail(f"no cell found in {args.netlist}")
driver = {net: name for name, nets in outputs.items() for net in nets}
loads = defaultdict(list)
for name, nets in inputs.items():
    for net in nets:
        loads[net].append(name)

# POWER ROWS
with args.instances.open() as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows:
    fail(f"no rows in {args.instances}")
figures = json.loads(report.read_text())["figures"]
standard_mw = figures["power_mw"] - figures["macro_power_mw"]
listed = {row["instance"] for row in rows}
missing = [name for name, cell in types.items() if name not in listed and not PHYSICAL.match(cell)]
stray = [row["instance"] for row in rows if types.get(row["instance"], row["cell"]) != row["cell"]]
stray += [name for name in listed if name not in types]


# UNITS OF COMBINATIONAL CELLS
def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def is_group_cell(name, cell):
    return bool(CLOCK_TREE.match(name) or cell.startswith("ICG") or REGISTER.match(cell) or MACRO.match(cell)
                or PHYSICAL.match(cell))


# Register files count as registers, so the logic that feeds them goes to their own unit.
endpoints = {name: unit_of(name) for name, cell in types.items()
             if (REGISTER.match(cell) and not name.startswith("spare")) or MACRO.match(cell)}
through = {name for name, cell in types.items() if not is_group_cell(name, cell)}


# Nearest register by level. A tie goes to the unit with most registers at that level, then by name.
def spread(neighbours):
    found = {}
    frontier = dict(endpoints)
    while frontier:
        votes = defaultdict(Counter)
        for name, unit in frontier.items():
            for other in neighbours(name):
                if other in through and other not in found:
                    votes[other][unit] += 1
        frontier = {name: min(count.items(), key=lambda item: (-item[1], item[0]))[0] for name, count in votes.items()}
        found.update(frontier)
    return found


reached = spread(lambda name: [driver[net] for net in inputs[name] if net in driver])
driven = spread(lambda name: [load for net in outputs[name] for load in loads[net]])

# GROUPS
groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
threshold = defaultdict(lambda: [0, 0.0, 0.0])
macro_mw = 0.0
for row in rows:
    name, cell = row["instance"], row["cell"]
    watts = [float(row[column]) * 1e3 for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
    size = re.search(r"x(p?\d+f?)_", cell)
    size = f"x{size.group(1)}" if size else cell
    if MACRO.match(cell):
        macro_mw += watts[3]
        continue
    if PHYSICAL.match(cell):
        key = "fill and taps"
    elif CLOCK_TREE.match(name):
        key = f"clock tree buffers/{cell.split('_')[0]}"
    elif cell.startswith("ICG"):
        key = "clock gates"
    elif name.startswith("spare"):
        key = "spare cells"
    elif HOLD.match(name):
        key = "hold cells"
    elif REGISTER.match(cell):
        key = f"registers/{size}"
    else:
        key = f"combinational/{reached.get(name) or driven.get(name) or 'other'}"
    group = groups[key]
    group[0] += 1
    for index, value in enumerate(watts):
        group[index + 1] += value
    voltage = re.search(r"_(R|L|SL)$", cell)
    if voltage and not PHYSICAL.match(cell):
        entry = threshold[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[voltage.group(1)]]
        entry[0] += 1
        entry[1] += watts[2]
        entry[2] += watts[3]

# TABLE
header = f"{'group':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}"
print(f"standard-cell power in mW ({args.instances}, {args.netlist.name})")
print(header)
print("-" * len(header))
order = ["clock tree buffers", "clock gates", "registers", "hold cells", "spare cells", "combinational", "fill and taps"]
sum_mw = 0.0
for main in order:
    keys = sorted((key for key in groups if key.split("/")[0] == main), key=lambda key: -groups[key][4])
    if main == "registers":
        keys.sort()
    if not keys:
        continue
    totals = [sum(groups[key][index] for key in keys) for index in range(5)]
    sum_mw += totals[4]
    print(f"{main:34} {totals[0]:7d} {totals[1]:9.4f} {totals[2]:9.4f} {totals[3]:9.4f} {totals[4]:9.4f} "
          f"{100 * totals[4] / standard_mw:6.2f}%")
    if len(keys) > 1 or "/" in keys[0]:
        for key in keys:
            count, internal, switching, leakage, total = groups[key]
            print(f"  {key.split('/')[1]:32} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {total:9.4f} "
                  f"{100 * total / standard_mw:6.2f}%")
print("-" * len(header))
all_groups = [sum(group[index] for group in groups.values()) for index in range(5)]
print(f"{'all groups':34} {all_groups[0]:7d} {all_groups[1]:9.4f} {all_groups[2]:9.4f} {all_groups[3]:9.4f} "
      f"{all_groups[4]:9.4f} {100 * all_groups[4] / standard_mw:6.2f}%")

print()
print(f"{'leakage by threshold voltage':34} {'cells':>7} {'leakage':>9} {'share':>7} {'total':>9}")
leakage_mw = sum(entry[1] for entry in threshold.values())
for voltage in ("RVT", "LVT", "SLVT"):
    count, leakage, total = threshold[voltage]
    print(f"{voltage:34} {count:7d} {leakage:9.4f} {100 * leakage / leakage_mw if leakage_mw else 0:6.2f}% {total:9.4f}")

# CHECK
# The total comes from report.json, not from the table, so that a lost or extra row shows.
print()
difference = sum_mw - standard_mw
print(f"macros {macro_mw:.4f} mW in the table, {figures['macro_power_mw']:.4f} mW in {report.name}")
print(f"check: groups {sum_mw:.4f} mW, standard cells {standard_mw:.4f} mW "
      f"({figures['power_mw']:.4f} less {figures['macro_power_mw']:.4f} of macros), difference {difference:+.4f} mW")
problems = []
if abs(difference) > TOLERANCE_MW:
    problems.append(f"the groups differ from the standard-cell total by {difference:+.4f} mW (limit {TOLERANCE_MW} mW)")
if missing:
    problems.append(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")
if stray:
    problems.append(f"{len(stray)} power rows do not match the netlist, such as {stray[0]}")
if problems:
    fail(", ".join(problems))
print("power split: PASS")
