import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.25
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path, help="netlist (.v) or placed design (.def)")
args = parser.parse_args()


def fail(reason):
    print(f"SLVT share: FAIL {reason} ({args.design})")
    sys.exit(1)


if not args.design.is_file():
    fail("missing file")
text = args.design.read_text()

# INSTANCES
if args.design.suffix == ".def":
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
else:
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)

# SHARE
# Taps, fillers and decaps carry no logic and are left out of the count.
cells = [name for name in masters if STANDARD_CELL.search(name) and not PHYSICAL_CELL.match(name)]
if not cells:
    fail("no standard cell found")
slvt = sum(name.endswith("_SL") for name in cells)
share = slvt / len(cells)
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"SLVT share: {verdict} {100 * share:.1f}% ({slvt} of {len(cells)} standard cells, "
      f"limit {100 * LIMIT:.0f}%) ({args.design})")
sys.exit(verdict != "PASS")
