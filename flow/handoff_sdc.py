#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path

DESIGN = "lionfish_cac"

# Ports of each clock by mode, inputs and outputs, in the sign-off constraints' groups
STREAM_IN = ["s_axis_tdata[*]", "s_axis_tuser[*]", "s_axis_tlast", "s_axis_tvalid"]
STREAM_OUT = ["m_axis_tdata[*]", "m_axis_tuser[*]", "m_axis_tlast", "m_axis_tvalid"]
CORE_SCAN_IN = [f"scan_in[{chain}]" for chain in range(7)]
CORE_SCAN_OUT = [f"scan_out[{chain}]" for chain in range(7)]
GROUPS = {
    "func": [
        ("CLK: INPUT STREAM", "clk", STREAM_IN, ["s_axis_tready"]),
        ("CLK: OUTPUT STREAM", "clk", ["m_axis_tready"], STREAM_OUT),
        ("CFG_CLK: RING", "cfg_clk", ["cfg_sdi", "cfg_load"], ["cfg_sdo"]),
    ],
    "shift": [
        ("CLK: STREAMS", "clk", STREAM_IN + ["m_axis_tready"], ["s_axis_tready"] + STREAM_OUT),
        ("CLK: SCAN CHAINS 0 TO 6", "clk", CORE_SCAN_IN, CORE_SCAN_OUT),
        ("CFG_CLK: RING", "cfg_clk", ["cfg_sdi", "cfg_load"], ["cfg_sdo"]),
        ("CFG_CLK: SCAN CHAIN 7", "cfg_clk", ["scan_in[7]"], ["scan_out[7]"]),
    ],
}


def fail(reason):
    print(f"handoff SDC: FAIL {reason}")
    sys.exit(1)


# SPECIFICATION
def first_entry(entries, name, mode, key):
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            return entry[key]
    fail(f"the specification gives {name} no {key} in {mode}")


def picoseconds(value):
    return f"{value * 1000:g}"


# The grade's period of clk in func. The specification's is only the longest allowed.
def grade_period(path):
    entries = [clock for clock in json.loads(path.read_text()).get("clocks", []) if clock.get("port") == "clk"]
    if len(entries) != 1 or not isinstance(entries[0].get("period_ns"), (int, float)):
        fail(f"{path} gives clk no single period_ns")
    return entries[0]["period_ns"]


def budget(limits, ports, mode, key, side):
    values = {first_entry(limits["timing"]["port"], port.replace("[*]", "[0]"), mode, key)[side] for port in ports}
    if len(values) != 1:
        fail(f"{' '.join(ports)} have differing budgets in {mode}")
    return round(values.pop() * 1000, 3)


def port_list(ports):
    return ports[0] if len(ports) == 1 and "[" not in ports[0] else "{" + " ".join(ports) + "}"


# CLOCK ARRIVALS
def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        mode, corner, clock, early, late, count = line.split()
        if int(count) == 0:
            fail(f"{clock} reaches no register at {corner} in {mode}")
        arrivals[(mode, corner, clock)] = (float(early), float(late), int(count))
    return arrivals


# CONSTRAINTS
def clocks(limits, mode, core_period):
    lines = ["# CLOCKS"]
    entries = limits["timing"]["clock"]
    periods = {}
    for clock in ("clk", "cfg_clk"):
        period = core_period if (clock, mode) == ("clk", "func") else first_entry(entries, clock, mode, "period_ns")
        periods[clock] = picoseconds(period)
        lines.append(f"create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]")
    lines.append("set_propagated_clock [get_clocks {clk cfg_clk}]")
    for clock in ("clk", "cfg_clk"):
        hold, setup = first_entry(entries, clock, mode, "uncertainty_ns")
        lines += [
            f"set_clock_uncertainty -setup {picoseconds(setup)} [get_clocks {clock}]",
            f"set_clock_uncertainty -hold {picoseconds(hold)} [get_clocks {clock}]",
        ]
    return lines + [""], periods


MODE_FUNC = """# MODE
# Functional mode never shifts, so every clock gate follows its own enable and every flop its data pin.
set_case_analysis 0 [get_ports scan_en]
"""

MODE_SHIFT = """# MODE
# Shift mode holds scan_en high throughout, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
"""

DERATES = """# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
"""


def electricals(limits, with_driver):
    driver = first_entry(limits["timing"]["port"], "*", "func", "driver")
    load = first_entry(limits["timing"]["port"], "*", "func", "load_ff")
    lines = ["# PORT ELECTRICALS"]
    if with_driver:
        lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]")
    else:
        lines += [
            "# No driving cell: the timing model would count it into every arc, clock pin included, and",
            f"# the top drives the pins itself ({driver} in the block's own constraints).",
        ]
    lines += [f"set_load {load:g} [all_outputs]", ""]
    return lines


def port_budgets(limits, mode, arrivals):
    lines = [
        "# PORT BUDGETS",
        "# The specification's budgets count from the mean clock arrival at the block's registers, which a",
        "# top sees at its own registers once its tree is balanced to the block's insertion delay. Here they",
        "# stand against the clock pin, moved by the mean arrival on the final layout as sign-off moves them:",
        "# each -max figure by the late arrival at SS, for setup, and each -min figure by the early arrival",
        "# at FF, for hold. Setup at FF and hold at SS are then off by the difference between the corners,",
        "# tighter for inputs and looser for outputs. Mean arrivals in ps, over the registers that",
        "# OpenSTA clocks on the rising edge in this mode:",
        "#   clock      SS early  SS late  FF early  FF late  registers",
    ]
    for clock in ("clk", "cfg_clk"):
        slow, fast = arrivals[(mode, "ss", clock)], arrivals[(mode, "ff", clock)]
        count = f"{slow[2]}" if slow[2] == fast[2] else f"{slow[2]} and {fast[2]}"
        lines.append(f"#   {clock:<9} {slow[0]:8.1f} {slow[1]:8.1f} {fast[0]:9.1f} {fast[1]:8.1f}  {count:>9}")
    lines.append("")
    for title, clock, inputs, outputs in GROUPS[mode]:
        slow_late = arrivals[(mode, "ss", clock)][1]
        fast_early = arrivals[(mode, "ff", clock)][0]
        lines.append(f"# {title}")
        if inputs:
            low = budget(limits, inputs, mode, "input_ns", 0)
            high = budget(limits, inputs, mode, "input_ns", 1)
            lines.append(f"# {high:g} and {low:g} ps after the mean arrival")
            lines.append(f"set_input_delay -clock {clock} -max {high + slow_late:.1f} [get_ports {port_list(inputs)}]")
            lines.append(f"set_input_delay -clock {clock} -min {low + fast_early:.1f} [get_ports {port_list(inputs)}]")
        if outputs:
            low = budget(limits, outputs, mode, "output_ns", 0)
            high = budget(limits, outputs, mode, "output_ns", 1)
            lines.append(f"# {high:g} and {low:g} ps before the mean arrival")
            lines.append(f"set_output_delay -clock {clock} -max {high - slow_late:.1f} [get_ports {port_list(outputs)}]")
            lines.append(f"set_output_delay -clock {clock} -min {low - fast_early:.1f} [get_ports {port_list(outputs)}]")
        lines.append("")
    return lines


def exceptions(mode, periods):
    core, ring = periods["clk"], periods["cfg_clk"]
    period_name = "core period" if mode == "func" else "test period"
    ring_name = "ring period" if mode == "func" else "test period"
    lines = [
        "# CLK: RESET",
        "# rst_n is asynchronous and only feeds the first stage of the core reset synchronizer.",
        f"# One {period_name} keeps its arrival bounded, and a hold check has no meaning for it.",
        f"set_max_delay -ignore_clock_latency -from [get_ports rst_n] {core}",
        "set_false_path -hold -from [get_ports rst_n]",
        "",
        "# CFG_CLK: RESET",
        "# cfg_rst_n is asynchronous and only feeds the first stage of the ring reset synchronizer.",
        f"# One {ring_name} keeps its arrival bounded, and a hold check has no meaning for it.",
        f"set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] {ring}",
        "set_false_path -hold -from [get_ports cfg_rst_n]",
        "",
    ]
    if mode == "func":
        lines += [
            "# SCAN PORTS",
            "# scan_en is 0 in functional mode, so no flop takes its scan input and the chains never shift.",
            "# The scan ports carry no budget in this mode. One core period keeps their paths bounded, and a",
            "# hold check has no meaning for them.",
            f"set_max_delay -ignore_clock_latency -from [get_ports {{scan_in[*]}}] {core}",
            "set_false_path -hold -from [get_ports {scan_in[*]}]",
            "# The chain ends drive scan_out, which nothing reads in functional mode.",
            f"set_max_delay -ignore_clock_latency -to [get_ports {{scan_out[*]}}] {core}",
            "set_false_path -hold -to [get_ports {scan_out[*]}]",
            "",
            "# CROSSINGS",
            "# Settings enter the core as held data behind a synchronized toggle, and the ring reset through",
            "# a two-flop synchronizer. One core period lets the data settle before the toggle is seen.",
        ]
    else:
        lines += [
            "# CROSSINGS",
            "# No chain mixes the clocks, which stay asynchronous in test. The settings still cross as held",
            "# data behind a synchronized toggle, and one test period keeps their arrival bounded.",
        ]
    ring_clocks = "[get_clocks cfg_clk]"
    core_clocks = "[get_clocks clk]"
    lines += [
        f"set_max_delay -ignore_clock_latency -from {ring_clocks} -to {core_clocks} {core}",
        "# The two clocks are asynchronous, so a hold check between them has no meaning.",
        f"set_false_path -hold -from {ring_clocks} -to {core_clocks}",
        "",
    ]
    if mode == "func":
        lines += [
            "# Status returns bit by bit through two-flop synchronizers, with the frame count in Gray code.",
            "# One core period keeps the skew between its bits under one count step.",
        ]
    else:
        lines.append("# Status still returns through two-flop synchronizers, and one test period keeps its arrival bounded.")
    lines += [
        f"set_max_delay -ignore_clock_latency -from {core_clocks} -to {ring_clocks} {core}",
        "# The two clocks are asynchronous, so a hold check between them has no meaning.",
        f"set_false_path -hold -from {core_clocks} -to {ring_clocks}",
    ]
    return lines


def constraints(limits, mode, arrivals, with_driver, core_period):
    lines = ["set_units -time ps -capacitance fF", ""]
    clock_lines, periods = clocks(limits, mode, core_period)
    lines += clock_lines
    lines += (MODE_FUNC if mode == "func" else MODE_SHIFT).splitlines() + [""]
    lines += DERATES.splitlines() + [""]
    lines += electricals(limits, with_driver)
    lines += port_budgets(limits, mode, arrivals)
    lines += exceptions(mode, periods)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits", type=Path)
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--no-driver", action="store_true", help="leave out set_driving_cell, for the timing models")
    parser.add_argument("--design", type=Path, required=True, help="the grade's design description, for clk's period")
    args = parser.parse_args()
    for path in (args.limits, args.arrivals, args.design):
        if not path.is_file():
            fail(f"missing {path}")
    limits = tomllib.loads(args.limits.read_text())
    arrivals = read_arrivals(args.arrivals)
    core_period = grade_period(args.design)
    if core_period > first_entry(limits["timing"]["clock"], "clk", "func", "period_ns"):
        fail(f"{args.design} gives clk {picoseconds(core_period)} ps, longer than the specification's period")
    print(f"handoff SDC: clk period {picoseconds(core_period)} ps in func from {args.design}")
    args.out.mkdir(parents=True, exist_ok=True)
    for mode in GROUPS:
        path = args.out / f"{DESIGN}_{mode}.sdc"
        path.write_text(constraints(limits, mode, arrivals, not args.no_driver, core_period))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
