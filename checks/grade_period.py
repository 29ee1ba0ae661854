"""Checks a speed grade's period and prints it in ps for make.

The grade's design description and its functional constraints must give clk the same period,
and the description must equal the default grade's apart from that clock and its constraints
file. A grade that breaks either is refused, with the reason on stderr and nothing on stdout.

    python3 checks/grade_period.py --design design_g1150.json --sdc constraints/lionfish_cac_g1150_func.sdc
"""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", type=Path, required=True)
parser.add_argument("--sdc", type=Path, required=True)
parser.add_argument("--base", type=Path, default=Path("design.json"), help="the default grade's description")
args = parser.parse_args()


def refuse(reason):
    print(f"grade period: REFUSED {reason}", file=sys.stderr)
    sys.exit(1)


for path in (args.design, args.sdc, args.base):
    if not path.is_file():
        refuse(f"missing {path}")

design = json.loads(args.design.read_text())
clocks = [c for c in design.get("clocks", []) if c.get("port") == "clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
    refuse(f"{args.design} gives clk no single period")
design_ps = clocks[0]["period_ns"] * 1000.0
if clocks[0].get("target_ns") != clocks[0]["period_ns"]:
    refuse(f"{args.design} gives clk a target other than its period")

# The constraints' period: the create_clock of clk, with a variable resolved through its set.
sdc = args.sdc.read_text()
created = re.findall(r"^create_clock -name clk -period (\S+) \[get_ports clk\]$", sdc, re.M)
if len(created) != 1:
    refuse(f"{args.sdc} creates clk {len(created)} times, not once")
value = created[0]
if value.startswith("$"):
    settings = re.findall(rf"^set {re.escape(value[1:])} (\S+)$", sdc, re.M)
    if len(settings) != 1:
        refuse(f"{args.sdc} sets {value[1:]} {len(settings)} times, not once")
    value = settings[0]
try:
    sdc_ps = float(value)
except ValueError:
    refuse(f"{args.sdc} gives clk the period '{value}', which is not a number")

if abs(sdc_ps - design_ps) > 0.5:
    refuse(f"{args.design} gives clk {design_ps:.0f} ps and {args.sdc} gives it {sdc_ps:.0f} ps")
if args.sdc.as_posix() not in design.get("flow", {}).get("sdc", []):
    refuse(f"{args.design} does not name {args.sdc} as its constraints")

# Everything else is the default grade's.
base = json.loads(args.base.read_text())
for description in (base, design):
    description["clocks"] = [c for c in description["clocks"] if c.get("port") != "clk"]
    description["flow"]["sdc"] = []
if base != design:
    keys = sorted(k for k in set(base) | set(design) if base.get(k) != design.get(k))
    refuse(f"{args.design} differs from {args.base} beyond clk's period and its constraints: {', '.join(keys)}")
print(f"{sdc_ps:.0f}")
