import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("early", type=Path, help="dump up to the start of the window")
parser.add_argument("late", type=Path, help="dump up to the end of the window")
parser.add_argument("output", type=Path)
args = parser.parse_args()

FIELDS = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
DURATION = re.compile(r"\(DURATION (\d+)\)")

early = args.early.read_text().splitlines()
late = args.late.read_text().splitlines()
if len(early) != len(late):
    sys.exit(f"{args.early} and {args.late} differ in structure")

# DIFFERENCE
# Both dumps come from the same run, so they list the same nets in the same order.
lines = []
for before, after in zip(early, late):
    duration = DURATION.search(after)
    if duration:
        length = int(duration.group(1)) - int(DURATION.search(before).group(1))
        if length <= 0:
            sys.exit("the window is empty")
        lines.append(DURATION.sub(f"(DURATION {length})", after))
        continue
    counts = dict(FIELDS.findall(before))
    if not counts:
        if before != after:
            sys.exit(f"the dumps differ at: {after.strip()}")
        lines.append(after)
        continue
    if before.split("(T0")[0] != after.split("(T0")[0]:
        sys.exit(f"the dumps differ at: {after.strip()}")
    lines.append(FIELDS.sub(lambda field: f"({field.group(1)} {int(field.group(2)) - int(counts[field.group(1)])})",
                            after))
args.output.write_text("\n".join(lines) + "\n")
