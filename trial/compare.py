#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# The block's models agree with its flat timing within 0.5 ps on every port, and the top adds only
# buffers and wires that both analyses time alike.
TOLERANCE = 2.0  # ps

parser = argparse.ArgumentParser(description="compares the trial top's hierarchical and flat timing check by check")
parser.add_argument("--mode", required=True)
parser.add_argument("--grade", required=True, help="the grade's or the outline's name in the result line")
parser.add_argument("--hierarchical", type=Path, nargs=2, metavar=("SETUP", "HOLD"))
parser.add_argument("--not-run", help="why the hierarchical analysis did not run")
parser.add_argument("--flat", type=Path, nargs=2, required=True, metavar=("SETUP", "HOLD"))
parser.add_argument("--latency", type=Path, nargs=4, metavar=("HIER_SS", "HIER_FF", "FLAT_SS", "FLAT_FF"),
                    help="the clock arrivals at the instance pins, for the table")
parser.add_argument("--out", type=Path, required=True, help="the table of check groups")
args = parser.parse_args()
label = f"trial timing {args.mode} {args.grade}"


def fail(reason, details=()):
    print(f"{label}: FAIL {reason}")
    for detail in details:
        print(f"  {detail}")
    sys.exit(1)


if args.not_run is None and args.hierarchical is None:
    fail("no hierarchical tables given")


# INPUTS
def read_checks(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    clocks = set()
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                name = row["check"]
                if row["direction"] in ("clock", "unconnected"):
                    clocks.add(name)
                else:
                    slacks[name] = None if row["slack_ps"] == "none" else float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
    if not slacks:
        fail(f"no check in {path}")
    return slacks, clocks


# GROUPS
def group(name):
    pin = re.fullmatch(r"(p\d)/(\w+)(\[\d+\])?", name)
    pipe, base = (pin.group(1), pin.group(2)) if pin else (None, re.sub(r"\[\d+\]$", "", name))
    if not pin and (match := re.fullmatch(r"(p\d)_(\w+)", base)):
        pipe, base = match.groups()
    if base.startswith(("s_axis_", "m_axis_")):
        return f"stream {pipe}"
    if base in ("rst_n", "cfg_rst_n"):
        return "resets"
    if base.startswith("scan_"):
        return "scan ports"
    if pin and (base, pipe) in (("cfg_sdo", "p0"), ("cfg_sdi", "p1"), ("cfg_sdo", "p1"), ("cfg_sdi", "p2")):
        return "ring links"
    if base in ("cfg_sdi", "cfg_load"):
        return "top to instance"
    if base == "cfg_sdo":
        return "instance to top"
    return "other"


ORDER = ["stream p0", "stream p1", "stream p2", "resets", "scan ports", "ring links", "top to instance",
         "instance to top", "other"]

tables = {}
clocks = set()
views = [("flat", args.flat)] + ([] if args.not_run is not None else [("hierarchical", args.hierarchical)])
for view, paths in views:
    for check, path in zip(("setup", "hold"), paths):
        tables[(view, check)], found = read_checks(path)
        clocks |= found

# COMPARISON
problems = []
names = sorted(set().union(*(table.keys() for table in tables.values())) - clocks, key=lambda name: (group(name), name))
groups = {}
timed = untimed = 0
worst = 0.0
for name in names:
    entry = groups.setdefault(group(name), {"names": 0, "timed": 0})
    entry["names"] += 1
    for check in ("setup", "hold"):
        if args.not_run is not None:
            # The flat figures alone, for the table
            flat = tables[("flat", check)].get(name)
            if flat is not None:
                entry["timed"] += 1
                entry.setdefault(check, []).append((None, flat, None))
            continue
        missing = [view for view in ("hierarchical", "flat") if name not in tables[(view, check)]]
        if missing:
            problems.append(f"{name} is missing from the {' and '.join(missing)} {check} table")
            continue
        hierarchical, flat = tables[("hierarchical", check)][name], tables[("flat", check)][name]
        if hierarchical is None and flat is None:
            untimed += 1
            continue
        if hierarchical is None or flat is None:
            only, value = ("flat", flat) if hierarchical is None else ("hierarchical", hierarchical)
            problems.append(f"{name} {check} is timed in the {only} analysis alone ({value:.2f} ps)")
            continue
        timed += 1
        entry["timed"] += 1
        difference = hierarchical - flat
        entry.setdefault(check, []).append((hierarchical, flat, difference))
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE:
            problems.append(f"{name} {check} slack {hierarchical:.2f} ps hierarchical, {flat:.2f} ps flat")


# TABLE
def cells(values):
    if not values:
        return ["-", "-", "-"]
    flat = f"{min(value[1] for value in values):.1f}"
    if values[0][0] is None:
        return ["-", flat, "-"]
    largest = max((difference for _, _, difference in values), key=abs)
    return [f"{min(value[0] for value in values):.1f}", flat, f"{largest:+.2f}"]


lines = ["\t".join(["group", "pins and ports", "checks", "setup hierarchical", "setup flat", "difference",
                    "hold hierarchical", "hold flat", "difference"])]
for name in sorted(groups, key=ORDER.index):
    entry = groups[name]
    lines.append("\t".join([name, str(entry["names"]), str(entry["timed"])] + cells(entry.get("setup", []))
                           + cells(entry.get("hold", []))))


def read_latency(path):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# The tightest input, the stream's sink ready, of each pipe
lines += ["", "\t".join(["port", "setup hierarchical", "setup flat", "hold hierarchical", "hold flat"])]
for pipe in ("p0", "p1", "p2"):
    name = f"{pipe}_m_axis_tready"
    values = [tables.get((view, check), {}).get(name) for check in ("setup", "hold") for view in ("hierarchical", "flat")]
    lines.append("\t".join([name] + ["-" if value is None else f"{value:.1f}" for value in values]))

if args.latency:
    lines += ["", "\t".join(["clock pin", "beside", "SS late hierarchical", "SS late flat", "FF early hierarchical",
                             "FF early flat"])]
    hier_ss, hier_ff, flat_ss, flat_ff = (read_latency(path) for path in args.latency)
    ring = []
    for slow, fast in zip(hier_ss, hier_ff):
        if "driver" not in slow["beside"]:
            continue
        flat_slow = next((row for row in flat_ss if row["pin"] == slow["pin"]), None)
        flat_fast = next((row for row in flat_ff if row["pin"] == slow["pin"]), None)
        if flat_slow is None or flat_fast is None:
            fail(f"the flat latency tables have no {slow['pin']}")
        figures = [slow["late_ps"], flat_slow["late_ps"], fast["early_ps"], flat_fast["early_ps"]]
        lines.append("\t".join([slow["beside"].split()[0], slow["pin"]] + figures))
        if slow["beside"].endswith("/cfg_clk driver"):
            ring.append([float(figure) for figure in figures])
    if ring:
        skews = [f"{max(row[column] for row in ring) - min(row[column] for row in ring):.1f}" for column in range(4)]
        lines.append("\t".join(["cfg_clk skew", "-"] + skews))

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines) + "\n")
print("\n".join(line.replace("\t", " | ") for line in lines))

if args.not_run is not None:
    fail(f"hierarchical analysis not run: {args.not_run}")
if problems:
    fail(f"{len(problems)} checks differ beyond {TOLERANCE:g} ps or are missing", problems)
print(f"{label}: PASS {timed} checks within {TOLERANCE:g} ps (largest {worst:.2f} ps), "
      f"{untimed} untimed in both, of {timed + untimed}")
