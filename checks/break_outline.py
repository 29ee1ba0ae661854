#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan

parser = argparse.ArgumentParser(description="writes a copy of a DEF with its die grown or a pin on another edge")
parser.add_argument("recipe", type=Path, help="one edit a line: taller ROWS, or move PIN EDGE")
parser.add_argument("def_file", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"break outline: FAIL {reason}")
    sys.exit(1)


def on_edges(box, die):
    return [edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                   ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]


for path in (args.recipe, args.def_file):
    if not path.is_file():
        fail(f"missing {path}")
design = floorplan.read_def(args.def_file)
if design["die"] is None or not design["rows"]:
    fail(f"no DIEAREA or no rows in {args.def_file}")
text = args.def_file.read_text()
die = list(design["die"])
pins = {floorplan.plain(name): pin for name, pin in design["pins"].items()}
def_names = {floorplan.plain(name): name for name in design["pins"]}

# EDITS
done = []
for line in args.recipe.read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "taller" and len(words) == 2 and words[1].isdigit():
        heights = sorted({row[1] for row in design["rows"]})
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        die[3] += int(words[1]) * row_height
        text = re.sub(r"^DIEAREA .*$", "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(die), text, count=1, flags=re.M)
        done.append(f"die {(die[2] - die[0]) / design['units']:.3f} x {(die[3] - die[1]) / design['units']:.3f} um")
    elif words[0] == "move" and len(words) == 3 and words[2] in ("west", "east", "south", "north"):
        name, edge = words[1:]
        if pins.get(name, {}).get("box") is None:
            fail(f"no placed pin {name}")
        if edge in on_edges(pins[name]["box"], die):
            fail(f"pin {name} is on the {edge} edge already")

        # The moved pin takes the layer, shape and orientation of a pin on
        # that edge and stands halfway along it.
        template = next((other for other in sorted(pins) if pins[other]["box"]
                         and edge in on_edges(pins[other]["box"], die)), None)
        if template is None:
            fail(f"no pin on the {edge} edge to copy")
        statements = {}
        for pin in (name, template):
            match = re.search(r"^ *- %s \+ NET .*?;" % re.escape(def_names[pin]), text, re.M | re.S)
            if not match or "+ LAYER" not in match.group(0):
                fail(f"no PINS statement with a shape for {pin}")
            statements[pin] = match
        shape = re.search(r"\+ LAYER .*?\) \( .*?\)", statements[template].group(0)).group(0)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statements[template].group(0))
        x, y = int(place.group(2)), int(place.group(3))
        if edge in ("west", "east"):
            y = (die[1] + die[3]) // 2
        else:
            x = (die[0] + die[2]) // 2
        moved = re.sub(r"\+ LAYER .*?\) \( .*?\)", lambda _: shape, statements[name].group(0), count=1)
        moved = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+",
                       f"+ {place.group(1)} ( {x} {y} ) {place.group(4)}", moved, count=1)
        start, end = statements[name].span()
        text = text[:start] + moved + text[end:]
        done.append(f"{name} moved to the {edge} edge like {template}")
    else:
        fail(f"unknown edit: {' '.join(words)}")
if not done:
    fail(f"no edit in {args.recipe}")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"break outline: {args.out} from {args.def_file}, {', '.join(done)}")
