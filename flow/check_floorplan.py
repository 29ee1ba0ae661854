#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from pathlib import Path

CHECKS = ["utilization", "keepouts", "pins", "srams", "chains", "layers", "spares"]
LATE_CHECKS = ["ports"]  # on a DEF from the clock tree on, so not run by default
SRAM_ORIENTATIONS = {"FN", "S"}  # MY, and MY turned by 180 degrees (MX)
SPARE_SHARE = (0.015, 0.020)  # of the placed standard cells
TIE_KINDS = {"CORE TIEHIGH", "CORE TIELOW"}
STANDARD_KINDS = {"CORE"} | TIE_KINDS


# SETTINGS
def read_settings(path):
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set (\w+) (.+)$", text, re.M):
        values[match.group(1)] = match.group(2).strip()
    plan = re.search(r"^set pin_plan \{(.*?)^\}", text, re.M | re.S).group(1)
    pins = []
    for line in plan.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            edge, layer, patterns = re.match(r"(\w+)\s+(\w+)\s+\{(.*)\}", line).groups()
            pins.append((edge, layer, patterns.split()))
    units = re.search(r"^set unit_patterns \{(.*?)^\}", text, re.M | re.S).group(1)
    regions = re.findall(r"^  (\w+) ", units, re.M)
    low, high = values["utilization_range"].strip("{}").split()
    settings = {
        "utilization_range": (float(low), float(high)),
        "window_density": float(values["window_density"]),
        "window_min_area": float(values["window_min_area"]),
        "window_units": values["window_units"].strip("{}").split(),
        "max_signal_layer": values["max_signal_layer"],
        "pin_plan": pins,
        "regions": regions,
        "chains": {"clk": int(values["scan_chains_clk"]), "cfg_clk": int(values["scan_chains_cfg"])},
        "macro_halo": float(values["macro_halo"]),
        "spares": None,
        "async_inputs": values.get("async_inputs", "").strip("{}").split(),
        "port_buffer_reach": float(values["port_buffer_reach"]) if "port_buffer_reach" in values else None,
    }

    # Spare cells, where the settings plan them
    names = ("spare_cluster", "spare_tie_high", "spare_tie_low", "spare_pin_keepout")
    if all(name in values for name in names):
        cells = values["spare_cluster"].strip("{}").split()
        suffix = values.get("spare_suffix", "")
        settings["spares"] = {
            "cells": [c if c.endswith(suffix) else c + suffix for c in cells],
            "tie_high": values["spare_tie_high"],
            "tie_low": values["spare_tie_low"],
            "pin_keepout": float(values["spare_pin_keepout"]),
        }
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "kind": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
                masters[name]["kind"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def lef_files():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    return [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
        [platform / "fakeregfile_128x64.lef"]


# DEF
def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000, "die": None, "rows": [], "pins": {}, "components": {},
              "nets": None, "clock_nets": set(), "blockages": None, "regions": None, "routed_layers": set()}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if match:
        design["die"] = tuple(int(v) for v in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y * step_y, 270)))

    for statement in def_statements(text, "PINS") or []:
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        box = None
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            if place.group(3) in ("E", "W", "FE", "FW"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            box = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "box": box,
        }

    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else None,
        }

    nets = def_statements(text, "NETS")
    if nets is not None:
        design["nets"] = {}
        for statement in nets:
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["nets"][name] = connections
            if "+ USE CLOCK" in statement:
                design["clock_nets"].add(name)
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["routed_layers"].add(layer)

    blockages = def_statements(text, "BLOCKAGES")
    if blockages is not None:
        design["blockages"] = []
        for statement in blockages:
            if not statement.startswith("- PLACEMENT"):
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            partial = re.search(r"\+ PARTIAL ([\d.]+)", statement)
            design["blockages"].append({
                "box": tuple(int(v) for v in box.groups()),
                "soft": "+ SOFT" in statement,
                "partial": float(partial.group(1)) if partial else None,
            })

    regions = def_statements(text, "REGIONS")
    if regions is not None:
        design["regions"] = {}
        for statement in regions:
            name = statement.split()[1]
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            design["regions"][name] = [tuple(int(v) for v in box) for box in boxes]
    return design


def area(box, units):
    return (box[2] - box[0]) * (box[3] - box[1]) / units / units


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def plain(name):
    return name.replace("\\", "")


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


# CHECKS
def check_utilization(design, masters, settings):
    if not design["rows"] or not design["components"]:
        return ["no rows or components"]
    units = design["units"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    cells = 0.0
    for component in design["components"].values():
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        cells += width * height
    utilization = cells / area(core, units)
    low, high = settings["utilization_range"]
    print(f"utilization {100 * utilization:.1f}% of a {area(core, units):.0f} um2 core "
          f"(planned {100 * low:.1f}% to {100 * high:.1f}%)")
    if not low <= utilization <= high:
        return [f"utilization {100 * utilization:.1f}% is outside the planned range"]
    return []


def srams(design, masters):
    found = []
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") == "BLOCK" and component["at"]:
            width, height = masters[component["master"]]["size"]
            x, y = component["at"]
            units = design["units"]
            found.append((name, component["orient"], (x, y, x + round(width * units), y + round(height * units))))
    return found


def check_keepouts(design, masters, settings):
    errors = []
    units = design["units"]
    if design["regions"] is None:
        return ["no regions"]
    missing = [name for name in settings["regions"] if name not in design["regions"]]
    if missing:
        errors.append("regions missing: " + " ".join(missing))
    window = [box for name in settings["window_units"] for box in design["regions"].get(name, [])]
    window_area = sum(area(box, units) for box in window)
    print(f"window region {window_area:.0f} um2 (at least {settings['window_min_area']:.0f})")
    if window_area < settings["window_min_area"]:
        errors.append(f"window region is {window_area:.0f} um2")
    blockages = design["blockages"] or []
    limit = 100 * settings["window_density"]
    for box in window:
        if not any(b["partial"] is not None and b["partial"] <= limit and covers(b["box"], box) for b in blockages):
            errors.append(f"no partial blockage of {limit:.0f}% or less over the window box {box}")
    placed = srams(design, masters)
    if not placed:
        return errors + ["no SRAMs"]
    by_column = {}
    for name, _, box in placed:
        by_column.setdefault(box[0], []).append(box)
    columns = sorted(by_column)
    for x in columns:
        stack = sorted(by_column[x], key=lambda b: b[1])
        for lower, upper in zip(stack, stack[1:]):
            gap = (lower[0], lower[3], lower[2], upper[1])
            if gap[3] > gap[1] and not any(not b["soft"] and b["partial"] is None and covers(b["box"], gap)
                                           for b in blockages):
                errors.append(f"no hard blockage between SRAMs at {gap}")
    for left, right in zip(columns, columns[1:]):
        top = max(b[3] for b in by_column[left])
        bottom = min(b[1] for b in by_column[left])
        channel = (max(b[2] for b in by_column[left]), bottom, right, top)
        if not any(covers(b["box"], channel) for b in blockages):
            errors.append(f"no blockage over the column channel {channel}")
    print(f"keep-outs: {len(blockages)} placement blockages, {len(design['regions'])} regions")
    return errors


def check_pins(design, settings):
    errors = []
    if design["die"] is None:
        return ["no DIEAREA"]
    x0, y0, x1, y1 = design["die"]
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        plain = name.replace("\\", "")
        plan = next(((edge, layer) for edge, layer, patterns in settings["pin_plan"]
                     if any(fnmatch.fnmatchcase(plain, p) for p in patterns)), None)
        if plan is None:
            errors.append(f"pin {plain} has no planned edge")
            continue
        if pin["box"] is None:
            errors.append(f"pin {plain} is not placed")
            continue
        px0, py0, px1, py1 = pin["box"]
        edges = [e for e, hit in (("west", px0 == x0), ("east", px1 == x1), ("south", py0 == y0),
                                  ("north", py1 == y1)) if hit]
        if plan[0] not in edges or pin["layer"] != plan[1]:
            found = "/".join(edges) or "inside"
            errors.append(f"pin {plain} is on {found} {pin['layer']}, planned {plan[0]} {plan[1]}")
        checked += 1
    print(f"pins: {checked} checked against the plan")
    return errors


def check_srams(design, masters):
    placed = srams(design, masters)
    errors = [f"SRAM {name} has orientation {orient}" for name, orient, _ in placed if orient not in SRAM_ORIENTATIONS]
    print(f"SRAMs: {len(placed)}, orientations {' '.join(sorted({o for _, o, _ in placed}))}")
    return errors if placed else ["no SRAMs"]


def connectivity(design, masters):
    components = design["components"]
    pin_net = {}
    net_loads = {}
    net_drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (net_drivers if direction == "INPUT" else net_loads).setdefault(net, []).append((owner, pin))
                continue
            direction = masters.get(components.get(owner, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                net_drivers.setdefault(net, []).append((owner, pin))
            else:
                net_loads.setdefault(net, []).append((owner, pin))
    return pin_net, net_drivers, net_loads


def check_chains(design, masters, settings):
    if design["nets"] is None:
        return ["no nets"]
    components = design["components"]
    pin_net, net_drivers, net_loads = connectivity(design, masters)

    def clock_of(owner):
        net = pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = net_drivers.get(net, [])
            if not drivers:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin.replace("\\", "")
            inputs = [p for p, d in masters[components[driver]["master"]]["pins"].items()
                      if d == "INPUT" and (driver, p) in pin_net]
            if pin == "GCLK":
                net = pin_net.get((driver, "CLK"))
            elif len(inputs) == 1:
                net = pin_net.get((driver, inputs[0]))
            else:
                return None
        return None

    def is_repeater(owner):
        pins = masters.get(components[owner]["master"], {}).get("pins", {})
        signal = [p for p in pins if p not in ("VDD", "VSS")]
        return len(signal) == 2 and sorted(pins[p] for p in signal) == ["INPUT", "OUTPUT"]

    def output_net(owner):
        pins = masters[components[owner]["master"]]["pins"]
        return next(pin_net.get((owner, p)) for p, d in pins.items() if d == "OUTPUT")

    errors = []
    expected = []
    for clock, count in settings["chains"].items():
        expected += [clock] * count
    seen = set()
    for index, clock in enumerate(expected):
        start = pin_net.get(("PIN", f"scan_in[{index}]")) or pin_net.get(("PIN", f"scan_in\\[{index}\\]"))
        end = pin_net.get(("PIN", f"scan_out[{index}]")) or pin_net.get(("PIN", f"scan_out\\[{index}\\]"))
        if start is None or end is None:
            errors.append(f"chain {index}: scan_in or scan_out is not connected")
            continue
        net = start
        length = 0
        clocks = set()
        while True:
            # Repair may have put buffers between a flop and the next one's SI.
            reached = [net]
            loads = []
            for current in reached:
                for owner, pin in net_loads.get(current, []):
                    if pin == "SI":
                        loads.append(owner)
                    elif owner != "PIN" and is_repeater(owner) and len(reached) < 256:
                        reached.append(output_net(owner))
            if end in reached and not loads:
                break
            if len(loads) != 1 or loads[0] in seen:
                errors.append(f"chain {index}: broken after {length} flops at net {net}")
                break
            flop = loads[0]
            seen.add(flop)
            clocks.add(clock_of(flop))
            length += 1
            net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
            if net is None:
                errors.append(f"chain {index}: {flop} drives nothing")
                break
        if clocks != {clock}:
            errors.append(f"chain {index}: clocks {sorted(str(c) for c in clocks)}, planned {clock}")
        print(f"chain {index}: {length} flops on {', '.join(sorted(str(c) for c in clocks))}")
    return errors


def check_layers(design, settings):
    top = layer_number(settings["max_signal_layer"])
    errors = []
    if top is None or top > 7:
        errors.append(f"the flow allows signal routing up to {settings['max_signal_layer']}")
    high = sorted(l for l in design["routed_layers"] if (layer_number(l) or 0) > 7)
    if high:
        errors.append("signal wires on " + " ".join(high))
    for name, pin in design["pins"].items():
        if (layer_number(pin["layer"]) or 0) > 7:
            errors.append(f"pin {name} on {pin['layer']}")
    print(f"layers: signals up to {settings['max_signal_layer']}, routed on {' '.join(sorted(design['routed_layers'])) or 'none yet'}")
    return errors


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def centre(names, components, masters, units):
    boxes = [cell_box(components[name], masters, units) for name in names]
    return (sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))


def inside(box, point):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def find_spares(design, masters):
    components = design["components"]
    pin_net, net_drivers, net_loads = connectivity(design, masters)

    def kind(name):
        return masters[components[name]["master"]]["kind"]

    # Ties
    tie_of_net = {}
    for net, drivers in net_drivers.items():
        for owner, _ in drivers:
            if owner != "PIN" and kind(owner) in TIE_KINDS:
                tie_of_net[net] = owner

    # Gates and flops with every input tied and no load
    spares = {}
    for name, component in components.items():
        if kind(name) != "CORE":
            continue
        pins = masters[component["master"]]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        ties = {tie_of_net.get(pin_net.get((name, pin))) for pin in inputs}
        if not inputs or None in ties:
            continue
        if any(net_loads.get(pin_net.get((name, pin))) for pin in outputs):
            continue
        spares[name] = ties

    # Clusters, joined by their tie cells
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for name, ties in spares.items():
        for tie in ties:
            parent[root(name)] = root(tie)
    groups = {}
    for name in spares:
        groups.setdefault(root(name), []).append(name)

    # A cluster whose gates are each tied to one level falls into a high and a
    # low half that share no tie cell. Halves are paired, nearest first.
    halves = {"CORE TIEHIGH": [], "CORE TIELOW": []}
    for key, members in groups.items():
        levels = {kind(tie) for name in members for tie in spares[name]}
        if len(levels) == 1:
            halves[levels.pop()].append((key, centre(members, components, masters, design["units"])))
    pairs = sorted((abs(high[0] - low[0]) + abs(high[1] - low[1]), high_key, low_key)
                   for high_key, high in halves["CORE TIEHIGH"] for low_key, low in halves["CORE TIELOW"])
    paired = set()
    for _, high, low in pairs:
        if high not in paired and low not in paired:
            paired |= {high, low}
            groups[high] += groups.pop(low)

    # A tie cell that also drives a cell in service is not the cluster's own.
    net_of_tie = {tie: net for net, tie in tie_of_net.items()}
    clusters = []
    for members in groups.values():
        ties = sorted({tie for name in members for tie in spares[name]})
        own = [tie for tie in ties if all(owner in spares for owner, _ in net_loads[net_of_tie[tie]])]
        clusters.append({"cells": sorted(members) + own, "shared_ties": [t for t in ties if t not in own]})
    return clusters


def check_spares(design, masters, settings):
    plan = settings["spares"]
    if plan is None:
        return ["the settings have no spare_cluster, spare_tie_high, spare_tie_low or spare_pin_keepout"]
    if design["nets"] is None or design["regions"] is None:
        return ["no nets or no regions"]
    components = design["components"]
    units = design["units"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        return ["masters not in the LEFs: " + " ".join(unknown[:5])]
    clusters = find_spares(design, masters)
    errors = []

    # Share
    standard = [name for name, component in components.items()
                if component["at"] and masters[component["master"]]["kind"] in STANDARD_KINDS]
    spare_cells = [name for cluster in clusters for name in cluster["cells"]]
    share = len(spare_cells) / max(len(standard), 1)
    low, high = SPARE_SHARE
    print(f"spares: {len(clusters)} clusters, {len(spare_cells)} spare cells, {100 * share:.2f}% of "
          f"{len(standard)} placed standard cells (planned {100 * low:.1f}% to {100 * high:.1f}%)")
    if not low <= share <= high:
        errors.append(f"spare share {100 * share:.2f}% is outside {100 * low:.1f}% to {100 * high:.1f}%")

    # Status
    loose = [name for name in spare_cells if components[name]["status"] != "FIXED"]
    if loose:
        errors.append(f"{len(loose)} spare cells are not FIXED, {plain(loose[0])} among them")

    # Mix
    planned = Counter(plan["cells"] + [plan["tie_high"], plan["tie_low"]])
    wrong = []
    for cluster in clusters:
        found = Counter(components[name]["master"] for name in cluster["cells"])
        if found != planned:
            missing = " ".join(sorted((planned - found).elements())) or "nothing"
            extra = " ".join(sorted((found - planned).elements())) or "nothing"
            shared = ", shares a tie cell in service" if cluster["shared_ties"] else ""
            wrong.append(f"cluster of {plain(cluster['cells'][0])} lacks {missing}, has extra {extra}{shared}")
    for line in wrong[:5]:
        print(f"  {line}")
    if wrong:
        errors.append(f"{len(wrong)} of {len(clusters)} clusters differ from the planned mix of "
                      f"{sum(planned.values())} cells")

    # SRAM halo and pin keep-out
    halo = round(settings["macro_halo"] * units)
    halos = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, _, box in srams(design, masters)]
    pins = [(name, pin["box"]) for name, pin in design["pins"].items() if pin["box"]]
    keepout = plan["pin_keepout"] * units
    in_halo = []
    near_pin = []
    for name in spare_cells:
        box = cell_box(components[name], masters, units)
        in_halo += [(name, sram) for sram, grown in halos
                    if box[0] < grown[2] and grown[0] < box[2] and box[1] < grown[3] and grown[1] < box[3]]
        near_pin += [(name, pin, gap(box, shape) / units) for pin, shape in pins if gap(box, shape) < keepout]
    if in_halo:
        errors.append(f"{len({n for n, _ in in_halo})} spare cells lie in an SRAM halo, "
                      f"{plain(in_halo[0][0])} at {plain(in_halo[0][1])}")
    if near_pin:
        name, pin, distance = min(near_pin, key=lambda item: item[2])
        errors.append(f"{len({n for n, _, _ in near_pin})} spare cells lie within {plan['pin_keepout']:g} um "
                      f"of a signal pin, {plain(name)} at {distance:.2f} um from {plain(pin)}")

    # Regions
    def region_of(point):
        return next((region for region, boxes in design["regions"].items()
                     if any(inside(box, point) for box in boxes)), "outside regions")

    cells_in = {}
    for name in standard:
        region = region_of(centre([name], components, masters, units))
        cells_in[region] = cells_in.get(region, 0) + 1
    clusters_in = {}
    for cluster in clusters:
        region = region_of(centre(cluster["cells"], components, masters, units))
        clusters_in[region] = clusters_in.get(region, 0) + 1
    names = list(dict.fromkeys(settings["regions"] + list(design["regions"]) + ["outside regions"]))
    print(f"  {'region':16} {'clusters':>8} {'cells':>7} {'cells/cluster':>13}")
    for region in names:
        count = clusters_in.get(region, 0)
        cells = cells_in.get(region, 0)
        ratio = f"{cells / count:.0f}" if count else "-"
        print(f"  {region:16} {count:8} {cells:7} {ratio:>13}")
    for region in settings["regions"]:
        if not clusters_in.get(region):
            errors.append(f"region {region} holds no spare cluster")
    return errors


def check_ports(design, masters, settings):
    reach = settings["port_buffer_reach"]
    if reach is None:
        return ["the settings have no port_buffer_reach"]
    if design["nets"] is None:
        return ["no nets"]
    components = design["components"]
    units = design["units"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        return ["masters not in the LEFs: " + " ".join(unknown[:5])]
    pin_net, _, net_loads = connectivity(design, masters)
    inputs = sorted(name for name, pin in design["pins"].items() if pin["direction"] == "INPUT")
    clocks = [name for name in inputs if pin_net.get(("PIN", name)) in design["clock_nets"]]
    if not clocks:
        return ["no input port is on a clock net, so the DEF is from before the clock tree and has no port buffers"]

    # First cells
    left_out = clocks + [name for name in inputs if plain(name) == "scan_en"]
    idle = []
    checked = []
    for name in inputs:
        if name in left_out:
            continue
        pin = design["pins"][name]
        cells = [owner for owner, _ in net_loads.get(pin_net.get(("PIN", name)), []) if owner != "PIN"]
        if not cells:
            idle.append(name)
            continue
        if pin["box"] is None:
            return [f"pin {plain(name)} is not placed"]
        distance, cell = min((gap(cell_box(components[c], masters, units), pin["box"]) / units, c) for c in cells)
        buffer = components[cell]["master"].startswith("BUF")
        if plain(name) in settings["async_inputs"] and not buffer:
            left_out.append(name)
            continue
        checked.append((distance, name, cell, buffer and components[cell]["status"] == "FIXED"))
    if not checked:
        return ["no input port to check"]

    errors = []
    worst = max(checked)
    far = [item for item in checked if item[0] > reach]
    loose = [item for item in checked if not item[3]]
    print(f"ports: {len(checked)} inputs, the farthest first cell {worst[0]:.2f} um from {plain(worst[1])} "
          f"({plain(worst[2])}), limit {reach:g} um")
    print(f"  left out: {' '.join(plain(n) for n in left_out)}")
    print(f"  driving nothing: {' '.join(plain(n) for n in idle) or 'none'}")
    for distance, name, cell, _ in sorted(checked, reverse=True)[:5]:
        component = components[cell]
        print(f"  {plain(name):24} {distance:6.2f} um  {plain(cell)} {component['master']} {component['status']}")
    if far:
        errors.append(f"{len(far)} of {len(checked)} input ports lie more than {reach:g} um from their first cell, "
                      f"{plain(worst[1])} at {worst[0]:.2f} um from {plain(worst[2])}")
    if loose:
        _, name, cell, _ = max(loose)
        component = components[cell]
        errors.append(f"{len(loose)} input ports start on a cell that is not a FIXED buffer, {plain(name)} on "
                      f"{plain(cell)} ({component['master']}, {component['status']})")
    if not errors:
        print(f"PASS ports: {len(checked)} inputs start on a FIXED buffer within {reach:g} um, "
              f"the farthest {plain(worst[1])} at {worst[0]:.2f} um")
    return errors


# MAIN
def main():
    root = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan's settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(root / "settings.tcl"))
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated: " + ",".join(CHECKS + LATE_CHECKS))
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [c for c in checks if c not in CHECKS + LATE_CHECKS]
    if unknown:
        parser.error("unknown checks: " + " ".join(unknown))
    settings = read_settings(args.settings)
    if "FLOW_HOME" not in os.environ:
        parser.error("FLOW_HOME is not set, so the cell LEFs cannot be found")
    lefs = lef_files()
    missing = [str(p) for p in lefs if not p.exists()]
    if missing:
        parser.error("missing LEF: " + " ".join(missing))
    masters = read_lef(lefs)
    design = read_def(args.def_file)

    failures = []
    failed = set()
    for check in checks:
        if check == "utilization":
            errors = check_utilization(design, masters, settings)
        elif check == "keepouts":
            errors = check_keepouts(design, masters, settings)
        elif check == "pins":
            errors = check_pins(design, settings)
        elif check == "srams":
            errors = check_srams(design, masters)
        elif check == "chains":
            errors = check_chains(design, masters, settings)
        elif check == "layers":
            errors = check_layers(design, settings)
        elif check == "ports":
            errors = check_ports(design, masters, settings)
        else:
            errors = check_spares(design, masters, settings)
        for error in errors:
            print(f"FAIL {check}: {error}")
        if errors:
            failed.add(check)
        failures += errors
    print(f"check_floorplan: {len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
