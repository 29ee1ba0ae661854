import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIMIT = 0.15
RUNS = {"idle": ("idle_from_ns", "idle_to_ns"), "workload": ("busy_from_ns", "busy_to_ns")}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--def", dest="layout", type=Path, help="placed design, for placement estimates")
parser.add_argument("--spef", type=Path, help="extracted parasitics of the netlist")
parser.add_argument("--cells", type=Path, required=True, help="cell models from Liberty")
parser.add_argument("--macro", type=Path, action="append", default=[])
parser.add_argument("--bench", type=Path, action="append", default=[])
parser.add_argument("--sdc", type=Path, required=True)
parser.add_argument("--design", type=Path, required=True, help="the grade's design description, for clk's period")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()
here = Path(__file__).parent
start = time.time()


def fail(reason):
    print(f"idle ratio: FAIL {reason} ({args.netlist})")
    sys.exit(1)


libraries = os.environ.get("LIBERTY_FILES", "").split()
layouts = os.environ.get("LEF_FILES", "").split()
if not libraries or not layouts:
    fail("LIBERTY_FILES or LEF_FILES is not set")
inputs = [args.netlist, args.cells, args.sdc, args.design, *args.macro, *args.bench, *map(Path, libraries + layouts)]
inputs += [args.spef] if args.spef else [args.layout] if args.layout else []
if not args.spef and not args.layout:
    fail("neither parasitics nor a placed design given")
for path in inputs:
    if not path.is_file():
        fail(f"missing {path}")
args.out.mkdir(parents=True, exist_ok=True)
periods = [clock.get("period_ns") for clock in json.loads(args.design.read_text()).get("clocks", [])
           if clock.get("port") == "clk"]
if len(periods) != 1 or not isinstance(periods[0], (int, float)):
    fail(f"{args.design} gives clk no single period_ns")
period_ns = periods[0]
print(f"idle ratio: clk period {period_ns * 1000:g} ps from {args.design}")

# BUILD
# Gate-level bench with the activity dump, built again when the content of a source changes.
binary = args.out / "obj" / "bench_sim"
sources = [args.cells, *args.macro, args.netlist, *args.bench, here / "power_window.sv"]
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "--top-module", "power_window",
           "--Mdir", str(args.out / "obj"), "-o", "bench_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
           "--trace-saif", "--trace-underscore", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", *map(str, sources)]
digest = hashlib.sha256(" ".join(command).encode())
for path in sources:
    digest.update(path.read_bytes())
stamp = args.out / "obj" / "sources.sha"
if not binary.is_file() or not stamp.is_file() or stamp.read_text() != digest.hexdigest():
    build = subprocess.run(command, stdout=open(args.out / "build.log", "w"), stderr=subprocess.STDOUT)
    if build.returncode != 0:
        fail(f"the build failed, see {args.out / 'build.log'}")
    stamp.write_text(digest.hexdigest())


def simulate(test, log, *plusargs):
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+1", f"+test={test}", *plusargs,
               f"+period_ns={period_ns}"]
    result = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    return result.returncode, log.read_text()


# ACTIVITY
power = {}
for test, (from_name, to_name) in RUNS.items():
    code, text = simulate(test, args.out / f"{test}.log")
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        fail(f"the {test} run does not pass on the netlist, see {args.out / f'{test}.log'}")
    window = {}
    for name in (from_name, to_name):
        found = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
        if not found:
            fail(f"the {test} run prints no FIGURE {name}")
        window[name] = int(found.group(1))
    dumps = []
    for name in (from_name, to_name):
        dump = args.out / f"{test}.{name}.saif"
        code, _ = simulate(test, args.out / f"{test}.{name}.log", f"+dump_to_ns={window[name]}", f"+dump={dump}")
        if code != 0 or not dump.is_file():
            fail(f"the {test} dump up to {window[name]} ns failed")
        dumps.append(dump)
    activity = args.out / f"{test}.saif"
    if subprocess.run([sys.executable, str(here / "saif_window.py"), *map(str, dumps), str(activity)]).returncode:
        fail(f"no activity window for {test}")

    # POWER
    environment = dict(os.environ, SDC=str(args.sdc), ACTIVITY=str(activity), SCOPE="power_window/bench/dut",
                       NETLIST=str(args.netlist), SPEF=str(args.spef or ""), DEF=str(args.layout or ""))
    report = args.out / f"{test}.power.rpt"
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(here / "power.tcl")],
                         env=environment, stdout=open(report, "w"), stderr=subprocess.STDOUT)
    rows = {}
    for row in ("Total", "Macro"):
        found = re.search(rf"^{row}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report.read_text(), re.M)
        if found:
            rows[row] = float(found.group(4))
    if run.returncode != 0 or len(rows) != 2:
        fail(f"no power report for {test}, see {report}")
    annotated = re.search(r"^saif\s+(\d+)", report.read_text(), re.M)
    missing = re.search(r"^unannotated\s+(\d+)", report.read_text(), re.M)
    power[test] = rows["Total"] - rows["Macro"]
    print(f"{test}: {power[test] * 1e3:.4f} mW standard cells, window {window[from_name]} to {window[to_name]} ns, "
          f"{annotated.group(1) if annotated else 0} pins annotated, {missing.group(1) if missing else '?'} not")

# VERDICT
if power["workload"] <= 0:
    fail("no workload power")
ratio = power["idle"] / power["workload"]
parasitics = "extracted" if args.spef else "placement estimates"
verdict = "PASS" if ratio <= LIMIT else "FAIL"
print(f"idle ratio: {verdict} {100 * ratio:.1f}% (idle {power['idle'] * 1e3:.4f} mW over workload "
      f"{power['workload'] * 1e3:.4f} mW, limit {100 * LIMIT:.0f}%, parasitics {parasitics}, "
      f"period {period_ns} ns, {time.time() - start:.0f} s) ({args.netlist})")
sys.exit(verdict != "PASS")
