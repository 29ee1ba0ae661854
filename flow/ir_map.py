#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

from m9_straps import read_straps

VOLTS = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder, with NET.voltage.csv")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="for the M9 straps")
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "X1", "Y0", "Y1"), default=[40, 100, 0, 122.58])
parser.add_argument("--scale", type=float, default=8.0, help="pixels a micron")
parser.add_argument("--top", type=float, default=14.0, help="drop in mV drawn red; the limit is 14 mV")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()


def fail(reason):
    print(f"ir map: FAIL {reason}")
    sys.exit(1)


x0, x1, y0, y1 = args.window
width = int(round((x1 - x0) * args.scale))
height = int(round((y1 - y0) * args.scale))
gap = 12

# STRAPS
straps = read_straps(args.def_file)
if not straps["VDD"] or not straps["VSS"]:
    fail(f"no M9 straps in {args.def_file}")


def colour(value):
    # Blue through cyan, green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = numpy.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


panels = []
for net in ("VDD", "VSS"):
    path = args.ir / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"missing {path}")
    drop = numpy.full((height, width), -1.0)
    with path.open() as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            if not (x0 <= x < x1 and y0 <= y < y1):
                continue
            volts = float(row["Voltage"])
            millivolts = 1000.0 * ((VOLTS - volts) if net == "VDD" else volts)
            column = int((x - x0) * args.scale)
            line = height - 1 - int((y - y0) * args.scale)
            drop[line, column] = max(drop[line, column], millivolts)
    # Each node stands for the rail a few pixels about it.
    for _ in range(3):
        grown = drop.copy()
        for axis, step in ((0, 1), (0, -1), (1, 1), (1, -1)):
            grown = numpy.maximum(grown, numpy.roll(drop, step, axis=axis))
        drop = numpy.where(drop < 0, grown, drop)
    image = colour(drop / args.top)
    image[drop < 0] = (40, 40, 40)
    for strap_net, shade in (("VDD", (255, 255, 255)), ("VSS", (0, 0, 0))):
        for left, right in straps[strap_net]:
            for edge in (left, right):
                column = int(round((edge - x0) * args.scale))
                if 0 <= column < width:
                    image[:, column] = shade
    panels.append(image)

picture = numpy.concatenate([panels[0], numpy.full((height, gap, 3), 255, numpy.uint8), panels[1]], axis=1)

# PNG
rows = b"".join(b"\x00" + picture[line].tobytes() for line in range(picture.shape[0]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))
print(f"wrote {args.out}: VDD left, VSS right, x {x0:g} to {x1:g} um, 0 to {args.top:g} mV")
