import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


parser = argparse.ArgumentParser()
parser.add_argument("output", type=Path)
parser.add_argument("liberty", type=Path, nargs="+")
parser.add_argument("--lef", type=Path, action="append", default=[])
args = parser.parse_args()
args.output.parent.mkdir(parents=True, exist_ok=True)

# CELLS WITH A FUNCTION
# Yosys leaves out the clock gates, whose behaviour is a state table.
plain = args.output.with_suffix(".cells.v")
reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)
subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {plain}"], check=True)

# CLOCK GATES
gates = []
for path in args.liberty:
    for block in re.split(r"\n\s*cell\s*\(", liberty_text(path))[1:]:
        if "clock_gating_integrated_cell" in block:
            gates.append(block.split(")")[0].strip().strip('"'))
if not gates:
    sys.exit("no clock gate found in the Liberty files")

model = (Path(__file__).parent / "icg.v").read_text()
wrappers = [f"module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n"
            f"    lionfish_icg u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"
            for name in sorted(set(gates))]

# PHYSICAL CELLS
# Taps, fillers and decaps have only supply pins and no Liberty view.
defined = set(re.findall(r"^module (\w+)", plain.read_text(), re.M)) | set(gates)
empty = []
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\w+)(.*?)^END \1", path.read_text(), re.M | re.S):
        pins = set(re.findall(r"^\s*PIN (\w+)", body, re.M))
        if name not in defined and pins <= {"VDD", "VSS"}:
            empty.append(f"module {name} ();\nendmodule\n")

# TRACING
# Only the pins of a cell are traced, so activity dumps stay small and build faster.
lines = []
ports = set()
for line in plain.read_text().splitlines():
    header = re.match(r"module \w+\((.*)\);", line)
    declared = re.match(r"\s+(?:input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);", line)
    if header:
        ports = {name.strip() for name in header.group(1).split(",")}
    elif declared and ports and declared.group(1) not in ports:
        lines.append("/* verilator tracing_off */")
        ports = set()
    elif line == "endmodule":
        lines.append("/* verilator tracing_on */")
        ports = set()
    lines.append(line)

args.output.write_text("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n" + model + "\n".join(wrappers + empty))
print(f"{args.output}: cells of {len(args.liberty)} Liberty files, {len(set(gates))} clock gates, "
      f"{len(empty)} physical cells")
