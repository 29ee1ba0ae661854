#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

from netlist_ports import port_bits

# The model reproduced the flat timing of the final layout to 0.5 ps on every clocked port, and
# the stand-alone constraints the sign-off's to 0.5 ps; 2 ps leaves room for table interpolation
# and for the mean arrival against the sign-off's reference register, and nothing for a wrong arc.
TOLERANCE = 2.0  # ps

parser = argparse.ArgumentParser(description="compares each port's worst setup and hold slack of two timings")
parser.add_argument("what", choices=["model", "constraints"], help="what the second timing tries")
parser.add_argument("--mode", required=True)
parser.add_argument("--netlist", type=Path, required=True, help="the block's netlist, for its ports")
parser.add_argument("--top", default="lionfish_cac")
parser.add_argument("--sdc", type=Path, required=True, help="the stand-alone constraints, for their bounds")
parser.add_argument("--models", type=Path, nargs="*", default=[], help="the timing models, for their pins")
parser.add_argument("--reference", type=Path, nargs=2, required=True, metavar=("SETUP", "HOLD"))
parser.add_argument("--candidate", type=Path, nargs=2, required=True, metavar=("SETUP", "HOLD"))
parser.add_argument("--out", type=Path, required=True, help="the table of port groups")
args = parser.parse_args()
label = f"handoff {args.what} {args.mode}"
theirs_name, ours_name = ("flat", "model") if args.what == "model" else ("sign-off", "stand-alone")


def fail(reason):
    print(f"{label}: FAIL {reason}")
    sys.exit(1)


# INPUTS
def read_slacks(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    clocks = set()
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                if row["direction"] == "clock":
                    clocks.add(row["port"])
                else:
                    slacks[row["port"]] = None if row["slack_ps"] == "none" else float(row["slack_ps"])
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
    if not slacks:
        fail(f"no port in {path}")
    return slacks, clocks


def netlist_ports(path):
    if not path.is_file():
        fail(f"missing {path}")
    ports = list(port_bits(path, args.top))
    if not ports:
        fail(f"no ports of {args.top} in {path}")
    return ports


def model_pins(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(args.top)}"?\s*\)', text, re.M)
    if not cell:
        fail(f"no cell {args.top} in {path}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))


# Ports whose paths an exception bounds without the clock latency. A timing model has folded
# that latency into its checks, so through a model only their presence is judged.
def bounded_ports(path, ports):
    if not path.is_file():
        fail(f"missing {path}")
    patterns = []
    for line in path.read_text().splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            for match in re.finditer(r"-(?:from|to) \[get_ports \{?([^\]}]+)\}?\]", line):
                patterns += match.group(1).split()
    globs = [pattern.replace("[*]", "[[]*[]]") for pattern in patterns]
    return {port for port in ports if any(fnmatch.fnmatchcase(port, glob) for glob in globs)}


ports = netlist_ports(args.netlist)
reference, clocks = {}, set()
candidate = {}
for check, reference_path, candidate_path in zip(("setup", "hold"), args.reference, args.candidate):
    reference[check], clocks = read_slacks(reference_path)
    candidate[check], _ = read_slacks(candidate_path)
bounded = bounded_ports(args.sdc, ports) if args.what == "model" else set()

# COMPARISON
problems = []
for path in args.models:
    pins = model_pins(path)
    problems += [f"{port} is missing from {path.name}" for port in ports if port not in pins]
rows = []
worst = 0.0
timed = 0
judged = 0
for port in ports:
    if port in clocks:
        continue
    row = {"port": port, "group": re.sub(r"\[\d+\]$", "", port), "bounded": port in bounded}
    for check in ("setup", "hold"):
        if port not in reference[check] or port not in candidate[check]:
            problems.append(f"{port} is missing from the {check} timing")
            continue
        ours, theirs = candidate[check][port], reference[check][port]
        row[check] = (theirs, ours)
        if ours is None and theirs is None:
            continue
        timed += 1
        if ours is None:
            problems.append(f"{port} has no {check} arc in the {args.what}, {theirs:.2f} ps {theirs_name}")
        elif theirs is None:
            problems.append(f"{port} is timed for {check} in the {args.what} alone ({ours:.2f} ps {ours_name})")
        elif not row["bounded"]:
            judged += 1
            worst = max(worst, abs(ours - theirs))
            if abs(ours - theirs) > TOLERANCE:
                problems.append(f"{port} {check} slack {ours:.2f} ps {ours_name}, {theirs:.2f} ps {theirs_name}")
    rows.append(row)


# GROUP TABLE
def lowest(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"


def largest(pairs):
    differences = [ours - theirs for theirs, ours in pairs if ours is not None and theirs is not None]
    return f"{max(differences, key=abs):+.2f}" if differences else "-"


groups = {}
for row in rows:
    groups.setdefault(row["group"], []).append(row)
lines = ["\t".join(["group", "ports", f"setup {theirs_name}", f"setup {ours_name}", "difference",
                    f"hold {theirs_name}", f"hold {ours_name}", "difference"])]
for name, members in groups.items():
    cells = [name + (" (bounded)" if any(row["bounded"] for row in members) else ""), str(len(members))]
    for check in ("setup", "hold"):
        pairs = [row[check] for row in members if check in row]
        cells += [lowest(theirs for theirs, _ in pairs), lowest(ours for _, ours in pairs), largest(pairs)]
    lines.append("\t".join(cells))
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines) + "\n")
print("\n".join(line.replace("\t", " | ") for line in lines))

if problems:
    print(f"{label}: FAIL {len(problems)} differences beyond {TOLERANCE:g} ps or missing")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1)
checks = 2 * len(rows)
print(f"{label}: PASS {judged} port checks within {TOLERANCE:g} ps (largest {worst:.2f} ps), "
      f"{timed - judged} bounded ones timed in both, {checks - timed} untimed in both, of {checks}")
