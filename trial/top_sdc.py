#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP = "cac_trial_top"
BLOCK = "lionfish_cac"
PIPES = ["p0", "p1", "p2"]
MODES = ["func", "shift"]

# Block ports that the top shares between the pipes, and the ring's two ends
SHARED = {
    "cfg_clk": PIPES,
    "cfg_rst_n": PIPES,
    "cfg_load": PIPES,
    "scan_en": PIPES,
    "cfg_sdi": ["p0"],
    "cfg_sdo": ["p2"],
}

# The block's constraints bound the resets without a clock. Each is timed here against the clock of
# its own synchronizer.
RESET_CLOCKS = {"rst_n": "clk", "cfg_rst_n": "cfg_clk"}


def fail(reason):
    print(f"trial SDC: FAIL {reason}")
    sys.exit(1)


# TOP NETLIST
def statements(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {module} in {path}")
    return [" ".join(part.split()) for part in match.group(1).split(";")]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def instances(path):
    cells = {}
    for statement in statements(path, TOP):
        match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells


# The clock that a top port's budget counts from is the block's clock pin as the top drives it: the
# output of the buffer beside the pin. That pin is a leaf of the top in both the hierarchical and the
# flat analysis, where the instance's own pin is a hierarchical one in the flat netlist.
def reference_pins(path):
    cells = instances(path)
    drivers = {}
    for name, (cell, pins) in cells.items():
        if "Y" in pins:
            drivers.setdefault(pins["Y"], []).append(f"{name}/Y")
    references = {}
    for pipe in PIPES:
        if pipe not in cells or cells[pipe][0] != BLOCK:
            fail(f"{path} has no instance {pipe} of {BLOCK}")
        for clock in ("clk", "cfg_clk"):
            net = cells[pipe][1].get(clock)
            found = drivers.get(net, [])
            if len(found) != 1:
                fail(f"{pipe}/{clock} is on net {net}, driven by {len(found)} buffer outputs")
            references[(pipe, clock)] = found[0]
    return references


# HAND-OFF CONSTRAINTS
def port_names(text):
    match = re.fullmatch(r"\[get_ports (?:\{([^{}]+)\}|(\w+))\]", text.strip())
    if not match:
        fail(f"cannot read the port list '{text}'")
    return (match.group(1) or match.group(2)).split()


def clock_names(text):
    match = re.fullmatch(r"\[get_clocks (?:\{([^{}]+)\}|(\w+))\]", text.strip())
    if not match:
        fail(f"cannot read the clock list '{text}'")
    return (match.group(1) or match.group(2)).split()


def read_handoff(path):
    block = {"periods": {}, "uncertainty": {}, "derates": [], "electricals": [], "delays": [], "bounded": [],
             "hold_false": [], "crossings": [], "crossings_hold": [], "case": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("set_propagated_clock"):
            continue
        if line.startswith("set_units"):
            if line != "set_units -time ps -capacitance fF":
                fail(f"{path} line {number} sets other units than ps and fF: {line}")
        elif match := re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", line):
            block["periods"][match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (.*)", line):
            for clock in clock_names(match.group(3)):
                block["uncertainty"][(clock, match.group(1))] = match.group(2)
        elif match := re.fullmatch(r"set_case_analysis ([01]) \[get_ports scan_en\]", line):
            block["case"] = match.group(1)
        elif line.startswith("set_timing_derate "):
            block["derates"].append(line)
        elif re.fullmatch(r"set_driving_cell -lib_cell \w+ -pin \w+ \[all_inputs\]|set_load [\d.]+ \[all_outputs\]", line):
            block["electricals"].append(line)
        elif match := re.fullmatch(r"set_(input|output)_delay -clock (\w+) -(max|min) (-?[\d.]+) (.*)", line):
            direction, clock, side, value, ports = match.groups()
            block["delays"].append((direction, clock, side, float(value), port_names(ports)))
        elif match := re.fullmatch(r"set_max_delay -ignore_clock_latency -(from|to) (\[get_ports .*\]) ([\d.]+)", line):
            block["bounded"].append(("input" if match.group(1) == "from" else "output", port_names(match.group(2))))
        elif match := re.fullmatch(r"set_false_path -hold -(from|to) (\[get_ports .*\])", line):
            block["hold_false"].append(("input" if match.group(1) == "from" else "output", port_names(match.group(2))))
        elif match := re.fullmatch(
                r"set_max_delay -ignore_clock_latency -from (\[get_clocks \w+\]) -to (\[get_clocks \w+\]) ([\d.]+)", line):
            block["crossings"].append((clock_names(match.group(1))[0], clock_names(match.group(2))[0], match.group(3)))
        elif match := re.fullmatch(r"set_false_path -hold -from (\[get_clocks \w+\]) -to (\[get_clocks \w+\])", line):
            block["crossings_hold"].append((clock_names(match.group(1))[0], clock_names(match.group(2))[0]))
        else:
            fail(f"{path} line {number} is not one of the block's known constraints: {line}")
    for clock in ("clk", "cfg_clk"):
        if clock not in block["periods"]:
            fail(f"{path} creates no clock {clock}")
        for side in ("setup", "hold"):
            if (clock, side) not in block["uncertainty"]:
                fail(f"{path} gives {clock} no {side} uncertainty")
    if block["case"] is None:
        fail(f"{path} holds no value on scan_en")
    return block


def read_arrivals(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            fail(f"cannot read the arrival line '{line}' of {path}")
        mode, corner, clock, early, late, _ = fields
        arrivals[(mode, corner, clock)] = (float(early), float(late))
    return arrivals


# The grade's period of clk, as the hand-off constraints' generator reads it
def grade_period(path):
    entries = [clock for clock in json.loads(path.read_text()).get("clocks", []) if clock.get("port") == "clk"]
    if len(entries) != 1 or not isinstance(entries[0].get("period_ns"), (int, float)):
        fail(f"{path} gives clk no single period_ns")
    return entries[0]["period_ns"] * 1000


# TOP CONSTRAINTS
# Each block port as the top's ports: (pipe whose clock pin it counts from, top port)
def top_ports(port):
    name = port.split("[")[0]
    if name in SHARED:
        return [(SHARED[name][0], port)]
    return [(pipe, f"{pipe}_{port}") for pipe in PIPES]


def top_clock(clock, pipe):
    return f"{pipe}_clk" if clock == "clk" else "cfg_clk"


def port_list(ports):
    return ports[0] if len(ports) == 1 and "[" not in ports[0] else "{" + " ".join(ports) + "}"


def delay_lines(direction, clock, side, value, ports, references):
    lines = []
    for pipe in PIPES:
        names = [name for port in ports for owner, name in top_ports(port) if owner == pipe]
        if names:
            lines.append(f"set_{direction}_delay -clock {top_clock(clock, pipe)} -reference_pin "
                         f"[get_pins {references[(pipe, clock)]}] -{side} {value:.1f} [get_ports {port_list(names)}]")
    return lines


# The ports of a bounded group by clock: a reset by its synchronizer's, a scan port by its chain's as
# the shift constraints give it
def clocks_of(port, shift):
    if port in RESET_CLOCKS:
        return {RESET_CLOCKS[port]: [port]}
    pattern = re.escape(port).replace(r"\[\*\]", r"\[\d+\]")
    found = {}
    for _, clock, _, _, ports in shift["delays"]:
        for name in ports:
            if re.fullmatch(pattern, name) and name not in found.get(clock, []):
                found.setdefault(clock, []).append(name)
    if not found:
        fail(f"the shift constraints give {port} no clock")
    return found


def constraints(mode, block, shift, arrivals, references, period, sources):
    lines = [f"# Written by trial/top_sdc.py from {', '.join(str(path) for path in sources)}", ""]
    lines += ["set_units -time ps -capacitance fF", ""]

    lines.append("# CLOCKS")
    for pipe in PIPES:
        lines.append(f"create_clock -name {pipe}_clk -period {period:g} [get_ports {pipe}_clk]")
    lines.append(f"create_clock -name cfg_clk -period {block['periods']['cfg_clk']:g} [get_ports cfg_clk]")
    lines.append("set_propagated_clock [all_clocks]")
    for clock in ("clk", "cfg_clk"):
        names = " ".join(f"{pipe}_clk" for pipe in PIPES) if clock == "clk" else "cfg_clk"
        for side in ("setup", "hold"):
            lines.append(f"set_clock_uncertainty -{side} {block['uncertainty'][(clock, side)]} [get_clocks {{{names}}}]")
    lines += [
        "# The pipes' clocks come from separate sources and no path joins them.",
        "set_clock_groups -asynchronous " + " ".join(f"-group {pipe}_clk" for pipe in PIPES),
        "",
        "# MODE",
        f"set_case_analysis {block['case']} [get_ports scan_en]",
        "",
        "# DERATES",
        "# The block's, once for every cell and net. The timing models carry the derate in their setup and",
        "# hold tables and none in their clock-to-output tables, so this derate on the model cell's delay",
        "# arcs times an instance as the flat netlist is timed, and none may be set on the model cell itself.",
    ]
    lines += block["derates"] + ["", "# PORT ELECTRICALS"] + block["electricals"] + [""]

    lines += [
        "# PORT BUDGETS",
        "# The block's budgets against its clock pin, with each pipe's ports on its own clock. Each counts",
        "# from the clock pin of the instance that the port serves, as the top's tree delivers it: cfg_sdi,",
        "# cfg_load and cfg_rst_n from p0's, the head of the ring, and cfg_sdo from p2's.",
    ]
    for direction, clock, side, value, ports in block["delays"]:
        lines += delay_lines(direction, clock, side, value, ports, references)
    lines.append("")

    lines += [
        "# RESETS AND BOUNDED PORTS",
        "# The block bounds these by one period with set_max_delay -ignore_clock_latency, which reads about",
        "# one insertion delay apart between a timing model and flat timing. Here each has the whole period",
        "# from the mean clock arrival instead, with the clock latency counted, and no hold check, as in the",
        "# block's constraints.",
    ]
    for direction, ports in block["bounded"]:
        for port in ports:
            for clock, names in clocks_of(port, shift).items():
                if (mode, "ss", clock) not in arrivals:
                    fail(f"no mean arrival of {clock} at SS in {mode}")
                late = arrivals[(mode, "ss", clock)][1]
                value = late if direction == "input" else -late
                lines += delay_lines(direction, clock, "max", value, names, references)
    for direction, ports in block["hold_false"]:
        names = [name for port in ports for _, name in top_ports(port)]
        lines.append(f"set_false_path -hold -{'from' if direction == 'input' else 'to'} [get_ports {port_list(names)}]")
    lines.append("")

    lines += [
        "# CROSSINGS",
        "# The block's own crossings between cfg_clk and clk, for each pipe's clk. Only the flat netlist has",
        "# these paths, since the timing models hold none.",
    ]
    for source, target, value in block["crossings"]:
        for pipe in PIPES:
            lines.append(f"set_max_delay -ignore_clock_latency -from [get_clocks {top_clock(source, pipe)}] "
                         f"-to [get_clocks {top_clock(target, pipe)}] {value}")
    for source, target in block["crossings_hold"]:
        for pipe in PIPES:
            lines.append(f"set_false_path -hold -from [get_clocks {top_clock(source, pipe)}] "
                         f"-to [get_clocks {top_clock(target, pipe)}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="the grade's design description, for clk's period")
    parser.add_argument("--handoff", type=Path, required=True, help="the grade's hand-off folder")
    parser.add_argument("--netlist", type=Path, required=True, help="the trial top's netlist")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    sdc = {mode: args.handoff / f"{BLOCK}_{mode}.sdc" for mode in MODES}
    arrivals_path = args.handoff / "clock_arrivals.txt"
    for path in [args.design, args.netlist, arrivals_path, *sdc.values()]:
        if not path.is_file():
            fail(f"missing {path}")

    blocks = {mode: read_handoff(sdc[mode]) for mode in MODES}
    arrivals = read_arrivals(arrivals_path)
    references = reference_pins(args.netlist)
    period = grade_period(args.design)
    if abs(blocks["func"]["periods"]["clk"] - period) > 0.5:
        fail(f"{sdc['func']} gives clk {blocks['func']['periods']['clk']:g} ps and {args.design} {period:g} ps")

    args.out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        core = period if mode == "func" else blocks[mode]["periods"]["clk"]
        text = constraints(mode, blocks[mode], blocks["shift"], arrivals, references, core,
                           [sdc[mode], arrivals_path, args.netlist])
        path = args.out / f"{TOP}_{mode}.sdc"
        path.write_text(text)
        print(f"trial SDC: {mode} with pipe clocks at {core:g} ps, wrote {path}")


if __name__ == "__main__":
    main()
