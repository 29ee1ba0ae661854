#!/usr/bin/env python3
"""Write a trial of the IR check with a larger load on the register files' clock.

The kit's view of the register file gives each clock pin (rclk, wclk) 25 fF. This writes a run-time
copy of that view with both pins' capacitance scaled, and a copy of the block's sign-off
configuration that names it as the macro's Liberty, so that sign-off's ir can be run on the final
layout with the heavier clock load. Nothing else changes; the copies are generated into the build
folder and never committed.
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", type=Path, required=True, help="the kit's Liberty of the register file")
parser.add_argument("--config", type=Path, required=True, help="the block's sign-off configuration")
parser.add_argument("--scale", type=float, required=True, help="factor on the clock pins' capacitance")
parser.add_argument("--out", type=Path, required=True, help="folder for the Liberty and configuration copies")
parser.add_argument("--pins", nargs="*", default=["rclk", "wclk"])
args = parser.parse_args()


def fail(reason):
    print(f"ir load trial: FAIL {reason}")
    sys.exit(1)


if args.scale <= 0:
    fail(f"scale {args.scale} is not positive")
text = args.lib.read_text()
scaled = {}
for pin in args.pins:
    # The first capacitance after the pin's opening line is the pin's own.
    pattern = re.compile(r"(pin\(\s*" + re.escape(pin) + r"\s*\)\s*\{[^}]*?capacitance\s*:\s*)([0-9.eE+-]+)(\s*;)")
    match = pattern.search(text)
    if not match:
        fail(f"no capacitance for pin {pin} in {args.lib}")
    old = float(match.group(2))
    new = old * args.scale
    scaled[pin] = (old, new)
    text = text[:match.start(2)] + f"{new:.6f}" + text[match.end(2):]

args.out.mkdir(parents=True, exist_ok=True)
lib = args.out / args.lib.name
lib.write_text(text)

config = args.config.read_text()
entry = re.search(r'(\[\[macro\]\]\s*\nname = "' + re.escape(args.lib.stem) + r'"\s*\n)', config)
if not entry:
    fail(f"no [[macro]] entry for {args.lib.stem} in {args.config}")
if re.search(r"^lib\s*=", config[entry.end():].split("[[", 1)[0], re.M):
    fail(f"the [[macro]] entry for {args.lib.stem} already names a Liberty")
name = f'name = "{args.config.stem}-rfclk"\n'
if re.search(r"^name\s*=", config.split("\n[", 1)[0], re.M):
    fail(f"{args.config} already sets a name")
config = config[:entry.end()] + f'lib = "{lib}"\n' + config[entry.end():]
lines = config.splitlines(keepends=True)
# The name goes after the top-level keys (include, design), ahead of the first table.
first_table = next(i for i, line in enumerate(lines) if line.startswith("["))
lines.insert(first_table, name)
trial = args.out / f"{args.config.stem}_rfclk.toml"
trial.write_text("".join(lines))

for pin, (old, new) in scaled.items():
    print(f"ir load trial: {pin} {old * 1000:.1f} fF -> {new * 1000:.1f} fF")
print(f"ir load trial: wrote {lib} and {trial}")
