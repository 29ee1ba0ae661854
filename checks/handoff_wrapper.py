#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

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
# Only the module's header and declarations are read, up to the first wire.
ports = []
with args.netlist.open() as stream:
    inside = False
    for line in stream:
        if re.match(rf"\s*module\s+{re.escape(args.top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break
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
