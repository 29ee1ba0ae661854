"""Windows of the die that the sampled DRC runs read, from the cut GDS files that each run leaves."""
import argparse
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

# Layers of small shapes: V1, V2, V3, M1 and the cell boundary
PROBES = [(21, 0), (25, 0), (35, 0), (18, 0), (88, 0)]
WINDOW_UM = 10

parser = argparse.ArgumentParser()
parser.add_argument("runs", type=Path, nargs="+", help="drc folders of sign-off runs, one per seed")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
args = parser.parse_args()

columns, rows = (math.ceil(size / WINDOW_UM) for size in args.die)
pitch_x, pitch_y = args.die[0] / columns, args.die[1] / rows
seen = {}

for run in args.runs:
    files = sorted(run.glob("window*.gds"))
    if not files:
        sys.exit(f"drc windows: FAIL no window GDS in {run}")
    for file in files:
        layout = db.Layout()
        layout.read(str(file))
        top = layout.top_cell()
        centres = []
        for layer, datatype in PROBES:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            box = top.dbbox_per_layer(index)
            if not box.empty():
                centres.append(box.center())
        if not centres:
            sys.exit(f"drc windows: FAIL no probe layer in {file}")
        x = statistics.median(point.x for point in centres)
        y = statistics.median(point.y for point in centres)
        square = (min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), rows - 1))
        seen.setdefault(square, set()).add(run.parent.name if run.name == "drc" else run.name)

print(f"windows {columns} x {rows} = {columns * rows}, read {len(seen)}, not read {columns * rows - len(seen)}")
for row in reversed(range(rows)):
    print(" ".join("#" if (column, row) in seen else "." for column in range(columns)))
