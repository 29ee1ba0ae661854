#!/usr/bin/env python3
import argparse
import csv
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="writes wrong copies of the trial timing tables")
parser.add_argument("recipe", type=Path, help="one edit a line: TABLE CHECK add PS, or TABLE CHECK drop")
parser.add_argument("tables", type=Path, help="the folder of the right tables")
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"break tables: FAIL {reason}")
    sys.exit(1)


if not args.recipe.is_file():
    fail(f"missing {args.recipe}")
edits = {}
for number, line in enumerate(args.recipe.read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) == 4 and words[2] == "add":
        try:
            float(words[3])
        except ValueError:
            fail(f"{args.recipe} line {number}: '{words[3]}' is not a number")
    elif len(words) != 3 or words[2] != "drop":
        fail(f"{args.recipe} line {number} is not an edit: {line}")
    edits.setdefault(words[0], []).append((number, words[1], words[2:]))

args.out.mkdir(parents=True, exist_ok=True)
for path in sorted(args.tables.glob("*.tsv")):
    target = args.out / path.name
    if path.name not in edits:
        shutil.copyfile(path, target)
        continue
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        fields, rows = reader.fieldnames, list(reader)
    for number, check, action in edits.pop(path.name):
        found = [row for row in rows if row["check"] == check]
        if len(found) != 1 or found[0]["slack_ps"] == "none":
            fail(f"{args.recipe} line {number}: {path.name} has no timed check {check}")
        if action[0] == "drop":
            rows.remove(found[0])
        else:
            found[0]["slack_ps"] = f"{float(found[0]['slack_ps']) + float(action[1]):.2f}"
    with target.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"break tables: wrote {target}")
if edits:
    fail(f"no tables {', '.join(sorted(edits))} in {args.tables}")
