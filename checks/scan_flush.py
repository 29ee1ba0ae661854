import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
RING_CHAINS = 0x80  # chain 7 is on cfg_clk
WINDOW = 256

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--cells", type=Path, required=True, help="cell models from Liberty")
parser.add_argument("--macro", type=Path, action="append", default=[])
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()
here = Path(__file__).parent
start = time.time()


def fail(reason):
    print(f"scan flush: FAIL {reason} ({args.netlist})")
    sys.exit(1)


for path in [args.netlist, args.cells, *args.macro]:
    if not path.is_file():
        fail(f"missing {path}")

# SCAN FLOPS IN THE NETLIST
# An unused spare flop has its clock on a tie cell and no load on its output, so it joins no chain.
netlist = args.netlist.read_text()
cells = []
references = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
        expression = re.sub(r"\d*'[bdho][\da-fxz_]+", "", expression, flags=re.I)
        nets = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
        pins[pin] = nets[0] if len(nets) == 1 else None
        for net in nets:
            references[net] = references.get(net, 0) + 1
    cells.append((match.group(1), pins))
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist, re.M):
    for net in (left, right):
        references[net] = references.get(net, 0) + 1
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", netlist, re.M))
tie_nets = {net for cell, pins in cells if re.match(r"TIE(HI|LO)", cell) for net in pins.values() if net}


def unloaded(net):
    return net is None or (references.get(net, 0) <= 1 and re.sub(r"\[\d+\]$", "", net) not in ports)


scan_flops = 0
spare_flops = 0
for cell, pins in cells:
    if not cell.startswith("SDF"):
        continue
    if pins.get("CLK") in tie_nets and all(unloaded(pins.get(pin)) for pin in ("Q", "QN")):
        spare_flops += 1
    else:
        scan_flops += 1
if scan_flops == 0:
    fail("no scan flop in the netlist")
if scan_flops + spare_flops != len(re.findall(r"^\s*SDF\w+\s", netlist, re.M)):
    fail("scan flop instances that could not be parsed")
print(f"scan flush: {scan_flops} scan flops, {spare_flops} unused spare flops left out")

# BUILD
args.out.mkdir(parents=True, exist_ok=True)
build = subprocess.run(
    ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_tb", "--Mdir", str(args.out / "obj"),
     "-o", "scan_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
     "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
     str(args.cells), *map(str, args.macro), str(args.netlist), str(here / "scan_tb.sv")],
    stdout=open(args.out / "build.log", "w"), stderr=subprocess.STDOUT)
if build.returncode != 0:
    fail(f"the build failed, see {args.out / 'build.log'}")

# SHIFT
steps = 2 * (scan_flops + WINDOW)
trace = args.out / "trace.txt"
run = subprocess.run(
    [str(args.out / "obj" / "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7", f"+steps={steps}",
     f"+ring_chains={RING_CHAINS:02x}", f"+trace={trace}"],
    stdout=open(args.out / "run.log", "w"), stderr=subprocess.STDOUT)
if run.returncode != 0 or not trace.is_file():
    fail(f"the simulation failed, see {args.out / 'run.log'}")

# LENGTHS
# A chain of n flops shows at scan_out the bit shifted in n - 1 edges before, inverted n times.
lines = [line.split() for line in trace.read_text().splitlines()]
if len(lines) != steps:
    fail(f"the trace has {len(lines)} steps, expected {steps}")
lengths = []
report = []
broken = []
for chain in range(CHAINS):
    ring = RING_CHAINS >> chain & 1
    sent = received = 0
    edges = 0
    for ring_step, scan_in, scan_out in lines:
        if ring and ring_step == "0":
            continue
        sent |= (int(scan_in, 16) >> chain & 1) << edges
        received |= (int(scan_out, 16) >> chain & 1) << edges
        edges += 1
    found = []
    for length in range(1, edges - WINDOW + 1):
        span = ((1 << edges) - 1) ^ ((1 << (length - 1)) - 1)
        invert = span if length % 2 else 0
        if ((sent << (length - 1)) ^ received ^ invert) & span == 0:
            found.append(length)
    clock = "cfg_clk" if ring else "clk"
    if len(found) != 1:
        tail = received >> (edges - WINDOW)
        seen = "stuck at 0" if tail == 0 else "stuck at 1" if tail == (1 << WINDOW) - 1 else "no delayed copy of scan_in"
        broken.append(f"chain {chain}")
        report.append(f"chain {chain} on {clock}: broken, scan_out shows {seen}")
    else:
        lengths.append(found[0])
        report.append(f"chain {chain} on {clock}: {found[0]} flops")
(args.out / "chains.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))

# VERDICT
seconds = time.time() - start
if broken:
    fail(f"{', '.join(broken)} broken, {scan_flops} scan flops in the netlist, {seconds:.0f} s")
if sum(lengths) != scan_flops:
    fail(f"the chains hold {sum(lengths)} flops, the netlist has {scan_flops} scan flops, {seconds:.0f} s")
print(f"scan flush: PASS {CHAINS} chains, {sum(lengths)} flops, lengths {' '.join(map(str, lengths))}, "
      f"{seconds:.0f} s ({args.netlist})")
