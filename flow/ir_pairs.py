#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from m9_straps import read_straps

parser = argparse.ArgumentParser()
parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder, with NET.current.csv")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="for the M9 straps")
args = parser.parse_args()


def fail(reason):
    print(f"ir pairs: FAIL {reason}")
    sys.exit(1)


# STRAPS
straps = read_straps(args.def_file)
if len(straps["VDD"]) != len(straps["VSS"]) or not straps["VDD"]:
    fail(f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M9 in {args.def_file}")

# CURRENT DOWN FROM EACH STRAP
# Every amp that a strap delivers leaves it through the M8 to M9 vias under it.
currents = {}
for net in ("VDD", "VSS"):
    path = args.ir / f"{net}.current.csv"
    if not path.is_file():
        fail(f"missing {path}")
    totals = [0.0] * len(straps[net])
    with path.open() as stream:
        for row in csv.reader(stream):
            if {row[0], row[3]} != {"M8", "M9"}:
                continue
            x = float(row[4] if row[3] == "M9" else row[1])
            for index, (left, right) in enumerate(straps[net]):
                if left - 0.01 <= x <= right + 0.01:
                    totals[index] += abs(float(row[6]))
                    break
            else:
                fail(f"a {net} via at x {x} um lies under no strap")
    currents[net] = totals

pairs = []
for (vdd_left, vdd_right), (vss_left, vss_right) in zip(sorted(straps["VDD"]), sorted(straps["VSS"])):
    pairs.append((vdd_right + vss_left) / 2.0)
order_vdd = sorted(range(len(straps["VDD"])), key=lambda i: straps["VDD"][i])
order_vss = sorted(range(len(straps["VSS"])), key=lambda i: straps["VSS"][i])
print(f"{'pair x um':>10}  {'VDD mA':>7}  {'VSS mA':>7}")
for centre, i, j in zip(pairs, order_vdd, order_vss):
    print(f"{centre:10.2f}  {currents['VDD'][i] * 1000:7.2f}  {currents['VSS'][j] * 1000:7.2f}")
print(f"{'total':>10}  {sum(currents['VDD']) * 1000:7.2f}  {sum(currents['VSS']) * 1000:7.2f}")
