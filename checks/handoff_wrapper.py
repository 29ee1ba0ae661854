#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from netlist_ports import declarations

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path, help="the block's netlist, for its ports")
parser.add_argument("top", help="the block's module, which the timing model stands for")
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"handoff wrapper: FAIL {reason}")
    sys.exit(1)


if not args.netlist.is_file():
    fail(f"missing {args.netlist}")

# PORTS
ports = []
for direction, high, low, name in declarations(args.netlist, args.top):
    ports.append((direction, "" if high is None else f"[{high}:{low}]", name))
if not ports:
    fail(f"no ports of {args.top} in {args.netlist}")

# WRAPPER
lines = [f"module {args.top}_wrapper ("]
lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
for direction, width, name in ports:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  {args.top} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
lines.append("  );")
lines.append("endmodule")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines) + "\n")
print(f"handoff wrapper: {len(ports)} ports of {args.top} in {args.out}")
