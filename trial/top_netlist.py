#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="writes the trial top's netlist and its placement plan from the block's abstract")
parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
parser.add_argument("--settings", type=Path, required=True, help="trial/settings.tcl")
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--plan", type=Path, required=True)
args = parser.parse_args()


def fail(reason):
    print(f"trial netlist: FAIL {reason}")
    sys.exit(1)


# SETTINGS
# The outline's settings replace the common ones, as trial/settings.tcl sources them.
settings = {}


def read_settings(path):
    if not path.is_file():
        fail(f"missing {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) \[env_or (\w+) (\S+)\]", line)
        if match:
            settings[match.group(1)] = os.environ.get(match.group(2)) or match.group(3)
            continue
        match = re.match(r"^set (\w+) (.+?)\s*(;#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)


outline = os.environ.get("OUTLINE", "")
read_settings(args.settings)
if outline:
    read_settings(args.settings.with_name(f"settings_{outline}.tcl"))


def number(name):
    if name not in settings:
        fail(f"{args.settings} sets no {name}")
    try:
        return float(settings[name])
    except ValueError:
        fail(f"{name} is {settings[name]}, not a number")


def multiple(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


west_strip = number("west_strip")
channel = number("channel")
corridor = number("corridor")
north_strip = number("north_strip")
span = number("repeater_span")
design = settings["design"]
block_cell = settings["block_cell"]
input_buffer = settings["input_buffer"]
output_buffer = settings["output_buffer"]
repeater = settings["repeater"]
pipes = settings["pipes"].strip("{}").split()

# ABSTRACT
text = args.lef.read_text()
size = re.search(rf"MACRO {re.escape(block_cell)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
if not size:
    fail(f"no size of {block_cell} in {args.lef}")
block_width, block_height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
    name, body = match.groups()
    direction = re.search(r"DIRECTION (\w+)", body)
    use = re.search(r"USE (\w+)", body)
    rect = re.search(r"LAYER (\w+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
    if not direction or not rect:
        fail(f"pin {name} has no direction or shape")
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    x0, y0, x1, y1 = map(float, rect.groups()[1:])
    if x0 <= 1e-6:
        edge = "west"
    elif x1 >= block_width - 1e-6:
        edge = "east"
    elif y1 >= block_height - 1e-6:
        edge = "north"
    elif y0 <= 1e-6:
        edge = "south"
    else:
        fail(f"pin {name} is on no edge")
    pins[name] = {"direction": direction.group(1), "layer": rect.group(1), "edge": edge,
                  "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
if len(pins) < 100:
    fail(f"only {len(pins)} signal pins in {args.lef}")
for name in ("clk", "rst_n", "scan_en", "cfg_clk", "cfg_rst_n", "cfg_load", "cfg_sdi", "cfg_sdo"):
    if name not in pins:
        fail(f"the abstract has no pin {name}")

# OUTLINE
# The landscape block stacks north to south with the ring corridor on the east, the portrait block
# stands west to east with the corridor along the south edges. Both keep every instance origin on
# 0.432 um in x and 2.16 um in y, so that the block's M4 and M5 pins meet the top's tracks.
if not multiple(west_strip, 0.432):
    fail(f"west strip {west_strip} um is no multiple of 0.432 um")
sizes = {"west_strip": west_strip, "channel": channel, "corridor": corridor, "north_strip": north_strip}
origins = {}
if outline == "portrait":
    east_strip = number("east_strip")
    sizes["east_strip"] = east_strip
    if not multiple(block_width + channel, 0.432):
        fail(f"channel {channel} um puts the next instance off the 0.432 um grid")
    if not multiple(corridor, 2.16):
        fail(f"corridor {corridor} um is no multiple of 2.16 um")
    if not multiple(north_strip, 0.27) or not multiple(east_strip, 0.054):
        fail("the north strip must be whole rows and the east strip whole sites")
    for index, pipe in enumerate(pipes):
        origins[pipe] = (west_strip + index * (block_width + channel), corridor)
    die_width = origins[pipes[-1]][0] + block_width + east_strip
    die_height = corridor + block_height + north_strip
    rail_pairs = [west_strip / 2] + [origins[pipe][0] + block_width + channel / 2 for pipe in pipes[:-1]]
    stack_band = ("east strip", die_width - east_strip, east_strip)
else:
    south_strip = number("south_strip")
    sizes["south_strip"] = south_strip
    if not multiple(south_strip, 2.16):
        fail(f"south strip {south_strip} um is no multiple of 2.16 um")
    if not multiple(block_height + channel, 2.16):
        fail(f"channel {channel} um puts the next instance off the 2.16 um grid")
    if not multiple(north_strip, 0.27) or not multiple(corridor, 0.054):
        fail("the north strip must be whole rows and the corridor whole sites")
    for index, pipe in enumerate(pipes):
        origins[pipe] = (west_strip, south_strip + (len(pipes) - 1 - index) * (block_height + channel))
    die_width = west_strip + block_width + corridor
    die_height = origins[pipes[0]][1] + block_height + north_strip
    rail_pairs = [west_strip / 2]
    stack_band = ("corridor", west_strip + block_width, corridor)
row = 0.27

def pin_at(pipe, name):
    x, y = origins[pipe]
    return (x + pins[name]["x"], y + pins[name]["y"])


def middle(band):
    return (band[0] + band[1]) / 2


# NETLIST
ports = []     # (name, direction, layer, x, y)
cells = []     # (master, instance, input net, output net, x, y)
wires = set()
port_drivers = []


def add_cell(master, name, net_in, net_out, x, y):
    cells.append((master, name, net_in, net_out, x, y))
    wires.update([net_in, net_out])


def bit_name(name):
    return name.replace("[", "_").replace("]", "")


def path_length(points):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))


def point_along(points, distance):
    for a, b in zip(points, points[1:]):
        step = abs(b[0] - a[0]) + abs(b[1] - a[1])
        if distance <= step or b is points[-1]:
            fraction = 0.0 if step == 0 else min(1.0, distance / step)
            return (a[0] + (b[0] - a[0]) * fraction, a[1] + (b[1] - a[1]) * fraction)
        distance -= step
    return points[-1]


repeater_count = {}


def repeaters_on(net, points, prefix, count=None):
    """Repeaters evenly along a path from the net's driver; returns the net at the end."""
    if count is None:
        count = max(0, math.ceil(path_length(points) / span) - 1)
    length = path_length(points)
    for index in range(1, count + 1):
        x, y = point_along(points, length * index / (count + 1))
        repeater_count[prefix] = repeater_count.get(prefix, 0) + 1
        name = f"{prefix}_{repeater_count[prefix]}"
        add_cell(repeater, name, net, name + "_y", x, y)
        net = name + "_y"
    return net


# Most of the portrait plan's west pins face a channel, so their buffers keep the east pins' distance.
west_gap = 0.4 if outline == "portrait" else 0.5 * west_strip


def pin_buffer_place(pipe, name):
    x, y = pin_at(pipe, name)
    edge = pins[name]["edge"]
    if edge == "west":
        return (x - west_gap, y)
    if edge == "east":
        return (x + 0.4, y)
    if edge == "north":
        return (x, y + 0.5 * row)
    return (x, y - 0.5 * row)


def pin_net(pipe, name):
    return f"{pipe}_pin_{bit_name(name)}"


def in_buffer(pipe, name, net):
    add_cell(input_buffer, f"{pipe}_in_{bit_name(name)}", net, pin_net(pipe, name), *pin_buffer_place(pipe, name))


def out_buffer(pipe, name):
    net = f"{pipe}_out_{bit_name(name)}_y"
    add_cell(output_buffer, f"{pipe}_out_{bit_name(name)}", pin_net(pipe, name), net, *pin_buffer_place(pipe, name))
    return net


def on_track(value):
    return 0.012 + round((value - 0.012) / 0.048) * 0.048


def top_port(name, direction, layer, x, y):
    """Pins sit on the M4 and M5 tracks (pitch 0.048 um, offset 0.012 um)."""
    if layer == "M4":
        y = on_track(y)
    else:
        x = on_track(x)
    ports.append((name, direction, layer, x, y))


def port_bus(names):
    """Verilog port declarations, buses by their bits."""
    buses = {}
    for name, direction, *_ in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault((base, direction), []).append(bit)
    lines = []
    for (base, direction), bits in buses.items():
        keyword = "input" if direction == "INPUT" else "output"
        if bits == [None]:
            lines.append(f"  {keyword} {base}")
        else:
            lines.append(f"  {keyword} [{max(bits)}:{min(bits)}] {base}")
    return lines


# STREAM PORTS
# Each stream pin gets a port on the die edge that it faces, straight across from it.
stream_edges = ("north", "south") if outline == "portrait" else ("west", "east")
along = "x" if outline == "portrait" else "y"
for pipe in pipes:
    for name in sorted(pins, key=lambda n: (pins[n]["edge"], pins[n][along])):
        pin = pins[name]
        if pin["edge"] not in stream_edges:
            continue
        x, y = pin_at(pipe, name)
        port = f"{pipe}_{name}"
        port_x = {"west": 0.0, "east": die_width}.get(pin["edge"], x)
        port_y = {"south": 0.0, "north": die_height}.get(pin["edge"], y)
        top_port(port, pin["direction"], pin["layer"], port_x, port_y)
        if pin["direction"] == "INPUT":
            in_buffer(pipe, name, port)
        else:
            port_drivers.append((port, out_buffer(pipe, name)))


def landscape_nets():
    def below(pipe):
        """The y range of the channel or strip under an instance."""
        y = origins[pipe][1]
        return (y - (channel if pipe != pipes[-1] else south_strip), y)

    def above(pipe):
        y = origins[pipe][1] + block_height
        return (y, y + (channel if pipe != pipes[0] else north_strip))

    # Vertical lanes of the ring corridor, west to east
    corridor_x = west_strip + block_width
    lane_names = ["cfg_clk", "cfg_rst_n", "cfg_load", "scan_en", "link0", "link1", "link2"]
    lanes = {name: corridor_x + 0.8 + (corridor - 1.2) * (index + 0.5) / len(lane_names)
             for index, name in enumerate(lane_names)}

    # CORE CLOCK, RESET AND SCAN PORTS
    # Each pipe's own ports come out on the west edge inside the channel under
    # its instance, the last pipe's on the south edge straight under its pins.
    for pipe in pipes:
        own = [n for n in pins if pins[n]["edge"] == "south" and n != "scan_en"]
        own.sort(key=lambda n: pins[n]["x"])
        band = below(pipe)
        for index, name in enumerate(own):
            x, y = pin_at(pipe, name)
            port = f"{pipe}_{name}"
            if pipe == pipes[-1]:
                top_port(port, pins[name]["direction"], pins[name]["layer"], x, 0.0)
                points = [(x, 0.0), (x, y)]
            else:
                lane_y = band[0] + (band[1] - band[0]) * (index + 1) / (len(own) + 1)
                top_port(port, pins[name]["direction"], "M4", 0.0, lane_y)
                points = [(0.0, lane_y), (x, lane_y), (x, y)]
            prefix = f"{pipe}_rep_{bit_name(name)}"
            if pins[name]["direction"] == "INPUT":
                in_buffer(pipe, name, repeaters_on(port, points, prefix))
            else:
                end = repeaters_on(out_buffer(pipe, name), list(reversed(points)), prefix)
                port_drivers.append((port, end))

    # SETTINGS RING
    # The ring's inputs come in on the north edge over the first instance's pins,
    # and its output, the clock and scan_en over the corridor. The fan-out to the
    # lower instances runs down the corridor and west along each channel.
    north_y = middle(above(pipes[0]))
    for name in ("cfg_rst_n", "cfg_load", "cfg_sdi"):
        x, y = pin_at(pipes[0], name)
        top_port(name, "INPUT", "M5", x, die_height)
        in_buffer(pipes[0], name, name)

    def chain_tree(name, lane, first):
        """A trunk down the lane from the point first, with a branch west at each band to that band's pin."""
        net = name
        points = [first, (lane, first[1])]
        for pipe in pipes:
            if pipe == pipes[0] and pins[name]["edge"] == "north":
                continue
            y = middle(above(pipe) if pins[name]["edge"] == "north" else below(pipe))
            x, _ = pin_at(pipe, name)
            points.append((lane, y))
            net = repeaters_on(net, points, f"{name}_rep")
            in_buffer(pipe, name, repeaters_on(net, [(lane, y), (x, y), pin_buffer_place(pipe, name)],
                                               f"{pipe}_{name}_rep"))
            points = [(lane, y)]

    for name in ("cfg_rst_n", "cfg_load"):
        x, _ = pin_at(pipes[0], name)
        chain_tree(name, lanes[name], (x, north_y))

    top_port("scan_en", "INPUT", "M5", lanes["scan_en"], die_height)
    chain_tree("scan_en", lanes["scan_en"], (lanes["scan_en"], die_height))

    # Ring links: each instance's cfg_sdo runs east above it, down the corridor
    # and west along the channel under it to the next instance's cfg_sdi. The
    # last one runs up the corridor to the top's cfg_sdo.
    for index, pipe in enumerate(pipes):
        x, y = pin_at(pipe, "cfg_sdo")
        lane = lanes[f"link{index}"]
        start = out_buffer(pipe, "cfg_sdo")
        band_y = middle(above(pipe))
        if index + 1 < len(pipes):
            after = pipes[index + 1]
            target_x, _ = pin_at(after, "cfg_sdi")
            target_y = middle(above(after))
            points = [(x, band_y), (lane, band_y), (lane, target_y), (target_x, target_y),
                      pin_buffer_place(after, "cfg_sdi")]
            in_buffer(after, "cfg_sdi", repeaters_on(start, points, f"ring_rep_{pipe}_{after}"))
        else:
            points = [(x, band_y), (lane, band_y), (lane, die_height)]
            top_port("cfg_sdo", "OUTPUT", "M5", lane, die_height)
            port_drivers.append(("cfg_sdo", repeaters_on(start, points, f"ring_rep_{pipe}_out")))

    # SETTINGS CLOCK
    # The root stands in the corridor at the middle instance's north edge. Every
    # branch has the same number of stages over about the same length of wire:
    # a shorter branch runs down the corridor and back before it turns west, so
    # the three pins see about the same insertion.
    lane = lanes["cfg_clk"]
    root_y = middle(above(pipes[1]))
    top_port("cfg_clk", "INPUT", "M5", lane, die_height)
    root_net = repeaters_on("cfg_clk", [(lane, die_height), (lane, root_y)], "cfg_clk_rep")
    add_cell(repeater, "cfg_clk_root", root_net, "cfg_clk_root_y", lane, root_y)
    branches = {}
    for pipe in pipes:
        x, _ = pin_at(pipe, "cfg_clk")
        y = middle(above(pipe))
        branches[pipe] = [(lane, root_y), (lane, y), (x, y), pin_buffer_place(pipe, "cfg_clk")]
    longest = max(path_length(points) for points in branches.values())
    stages = max(0, math.ceil(longest / span) - 1)
    for pipe, points in branches.items():
        detour = (longest - path_length(points)) / 2.0
        if detour > 1.0:
            turn = max(y for _, y in points[:2]) - detour
            points = [points[0], (lane, turn)] + points
        in_buffer(pipe, "cfg_clk", repeaters_on("cfg_clk_root_y", points, f"{pipe}_cfg_clk_rep", stages))


def portrait_nets():
    def band(pipe, edge):
        """The x range of the strip or channel on the west or east side of an instance."""
        x = origins[pipe][0]
        if edge == "west":
            return (x - (west_strip if pipe == pipes[0] else channel), x)
        return (x + block_width, x + block_width + (east_strip if pipe == pipes[-1] else channel))

    def turn(pipe, name):
        """The x where a net to the pin leaves the corridor."""
        return middle(band(pipe, pins[name]["edge"]))

    # Horizontal lanes of the corridor, south to north, under the row of the
    # south pins' buffers
    lane_names = ["cfg_sdi", "cfg_clk", "cfg_rst_n", "cfg_load", "scan_en", "link0", "link1", "link2"]
    lanes = {name: row + (corridor - 3 * row) * (index + 0.5) / len(lane_names)
             for index, name in enumerate(lane_names)}

    # CORE CLOCK, RESET AND SCAN PORTS
    # Each pipe's own ports come out on the north edge over the channel east of
    # its instance, the last pipe's on the east edge straight across from its
    # pins. The lanes nearest the instance serve its highest pins, so that no
    # lane crosses another on its way to a pin.
    for pipe in pipes:
        own = [n for n in pins if pins[n]["edge"] == "east" and n != "scan_en"]
        own.sort(key=lambda n: -pins[n]["y"])
        low, high = band(pipe, "east")
        for index, name in enumerate(own):
            x, y = pin_at(pipe, name)
            port = f"{pipe}_{name}"
            if pipe == pipes[-1]:
                top_port(port, pins[name]["direction"], pins[name]["layer"], die_width, y)
                points = [(die_width, y), (x, y)]
            else:
                lane_x = low + (high - low) * (index + 1) / (len(own) + 1)
                top_port(port, pins[name]["direction"], "M5", lane_x, die_height)
                points = [(lane_x, die_height), (lane_x, y), (x, y)]
            prefix = f"{pipe}_rep_{bit_name(name)}"
            if pins[name]["direction"] == "INPUT":
                in_buffer(pipe, name, repeaters_on(port, points, prefix))
            else:
                end = repeaters_on(out_buffer(pipe, name), list(reversed(points)), prefix)
                port_drivers.append((port, end))

    # SETTINGS RING
    # The ring's ports stand on the west edge at the corridor's west end. Its
    # nets run east along the corridor and turn north into the strip or channel
    # beside each pin, since no route passes over the instances' north edges.
    lane = lanes["cfg_sdi"]
    x = turn(pipes[0], "cfg_sdi")
    _, y = pin_at(pipes[0], "cfg_sdi")
    top_port("cfg_sdi", "INPUT", "M4", 0.0, lane)
    in_buffer(pipes[0], "cfg_sdi", repeaters_on("cfg_sdi", [(0.0, lane), (x, lane), (x, y),
                                                              pin_buffer_place(pipes[0], "cfg_sdi")], "cfg_sdi_rep"))

    def fan_out(name):
        """A trunk east along the name's lane, with a branch north at each instance to its pin."""
        lane = lanes[name]
        top_port(name, "INPUT", "M4", 0.0, lane)
        net = name
        points = [(0.0, lane)]
        for pipe in pipes:
            x = turn(pipe, name)
            _, y = pin_at(pipe, name)
            points.append((x, lane))
            net = repeaters_on(net, points, f"{name}_rep")
            in_buffer(pipe, name, repeaters_on(net, [(x, lane), (x, y), pin_buffer_place(pipe, name)],
                                               f"{pipe}_{name}_rep"))
            points = [(x, lane)]

    for name in ("cfg_rst_n", "cfg_load", "scan_en"):
        fan_out(name)

    # Ring links: each instance's cfg_sdo runs south beside it, east along the
    # corridor and north in the next channel to the next instance's cfg_sdi.
    # The last one runs back west along the corridor to the top's cfg_sdo.
    for index, pipe in enumerate(pipes):
        lane = lanes[f"link{index}"]
        x = turn(pipe, "cfg_sdo")
        _, y = pin_at(pipe, "cfg_sdo")
        start = out_buffer(pipe, "cfg_sdo")
        points = [pin_buffer_place(pipe, "cfg_sdo"), (x, y), (x, lane)]
        if index + 1 < len(pipes):
            after = pipes[index + 1]
            target_x = turn(after, "cfg_sdi")
            _, target_y = pin_at(after, "cfg_sdi")
            points += [(target_x, lane), (target_x, target_y), pin_buffer_place(after, "cfg_sdi")]
            in_buffer(after, "cfg_sdi", repeaters_on(start, points, f"ring_rep_{pipe}_{after}"))
        else:
            points.append((0.0, lane))
            top_port("cfg_sdo", "OUTPUT", "M4", 0.0, lane)
            port_drivers.append(("cfg_sdo", repeaters_on(start, points, f"ring_rep_{pipe}_out")))

    # SETTINGS CLOCK
    # The root stands in the corridor under the first channel, about midway
    # between the west end and the last channel. Every branch has the same
    # number of stages over about the same length of wire: the shortest runs
    # east along the corridor and back before it turns north, so the three
    # pins see about the same insertion.
    lane = lanes["cfg_clk"]
    root_x = turn(pipes[1], "cfg_clk")
    top_port("cfg_clk", "INPUT", "M4", 0.0, lane)
    root_net = repeaters_on("cfg_clk", [(0.0, lane), (root_x, lane)], "cfg_clk_rep")
    add_cell(repeater, "cfg_clk_root", root_net, "cfg_clk_root_y", root_x, lane)
    branches = {}
    for pipe in pipes:
        x = turn(pipe, "cfg_clk")
        _, y = pin_at(pipe, "cfg_clk")
        branches[pipe] = [(root_x, lane), (x, lane), (x, y), pin_buffer_place(pipe, "cfg_clk")]
    longest = max(path_length(points) for points in branches.values())
    stages = max(0, math.ceil(longest / span) - 1)
    for pipe, points in branches.items():
        detour = (longest - path_length(points)) / 2.0
        if detour > 1.0:
            points = [points[0], (root_x + detour, lane)] + points
        in_buffer(pipe, "cfg_clk", repeaters_on("cfg_clk_root_y", points, f"{pipe}_cfg_clk_rep", stages))


if outline == "portrait":
    portrait_nets()
else:
    landscape_nets()

# An output port takes the net of its last buffer.
renames = {net: port for port, net in port_drivers}
cells = [(master, name, renames.get(net_in, net_in), renames.get(net_out, net_out), x, y)
         for master, name, net_in, net_out, x, y in cells]
wires = {renames.get(net, net) for net in wires}

# BLOCK INSTANCES
lines = [f"// Written by trial/top_netlist.py from {args.lef.name}", f"module {design} ("]
lines.append(",\n".join(port_bus(ports)))
lines.append(");")
port_names = {p[0] for p in ports}


def verilog_net(net):
    return net if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net) else f"\\{net} "


for net in sorted(wires - port_names):
    lines.append(f"  wire {verilog_net(net)};")
for master, name, net_in, net_out, *_ in cells:
    lines.append(f"  {master} {name} (.A({verilog_net(net_in)}), .Y({verilog_net(net_out)}));")
for pipe in pipes:
    connections = [f"    .{name}({verilog_net(pin_net(pipe, name))})" for name in sorted(pins)]
    lines.append(f"  {block_cell} {pipe} (\n" + ",\n".join(connections) + "\n  );")
lines.append("endmodule")
args.netlist.parent.mkdir(parents=True, exist_ok=True)
args.netlist.write_text("\n".join(lines) + "\n")

# PLAN
# Besides the places, the sizes in the outline's order, the M3 supply pairs' centres and the band
# whose M5 pairs rise to Pad: its name, west edge and width.
plan = [f"# Written by trial/top_netlist.py from {args.lef.name}",
        f"set die {{{die_width:.3f} {die_height:.3f}}}",
        f"set block_size {{{block_width:.3f} {block_height:.3f}}}"]
for name, value in sizes.items():
    plan.append(f"set {name} {value:g}")
plan.append(f"set plan_sizes {{{' '.join(sizes)}}}")
plan.append("set rail_pairs {" + " ".join(f"{x:.3f}" for x in rail_pairs) + "}")
plan.append(f"set stack_band {{{{{stack_band[0]}}} {stack_band[1]:.3f} {stack_band[2]:g}}}")
plan.append("set origins {" + " ".join(f"{p} {{{x:.3f} {y:.3f}}}" for p, (x, y) in origins.items()) + "}")
plan.append("set ports {")
for name, direction, layer, x, y in ports:
    plan.append(f"  {{{name}}} {layer} {x:.4f} {y:.4f}")
plan.append("}")
plan.append("set cell_places {")
for master, name, net_in, net_out, x, y in cells:
    plan.append(f"  {name} {x:.4f} {y:.4f}")
plan.append("}")
args.plan.write_text("\n".join(plan) + "\n")
repeaters = sum(1 for c in cells if "_rep" in c[1] or c[1].endswith("_root"))
print(f"trial netlist: {len(ports)} ports, {len(cells)} buffers ({repeaters} repeaters), "
      f"die {die_width:.3f} x {die_height:.3f} um")
