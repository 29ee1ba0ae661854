#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

CHECKS = ["outline", "utilization", "keepouts", "pins", "srams", "chains", "layers", "spares"]
LATE_CHECKS = ["ports"]  # on a DEF from the clock tree on, so not run by default
DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SWAPS_WEST_EAST = {"N": False, "FS": False, "S": True, "FN": True}
SIDES = {
    "west_of": lambda a, b: a[2] <= b[0],
    "east_of": lambda a, b: a[0] >= b[2],
    "south_of": lambda a, b: a[3] <= b[1],
    "north_of": lambda a, b: a[1] >= b[3],
}
ASPECT_TOLERANCE = 0.005
BACK_TO_BACK = 1.0  # um, the widest gap between two macros that stand back to back
SPARE_SHARE = (0.015, 0.020)  # of the placed standard cells
TIE_KINDS = {"CORE TIEHIGH", "CORE TIELOW"}
STANDARD_KINDS = {"CORE"} | TIE_KINDS


# SETTINGS
class SettingsError(Exception):
    pass


def closing_brace(text):
    depth = 0
    escaped = False
    for index, char in enumerate(text):
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    return None


def tcl_values(path):
    # Only top-level `set NAME VALUE` lines are read; procs, loops, conditions
    # and sourcing are left to the flow.
    values = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"set (\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            while closing_brace(value) is None and index < len(lines):
                value += "\n" + lines[index]
                index += 1
            end = closing_brace(value)
            if end is None:
                raise SettingsError(f"{path}: the braces of {name} do not close")
            value = value[1:end]
        else:
            value = value.split(";#")[0].strip()
            default = re.fullmatch(r"\[env_or (\w+) (\S+)\]", value)
            if default:
                value = os.environ.get(default.group(1)) or default.group(2).strip('"')
        values[name] = value
    return values


def read_settings(paths):
    values = {}
    for path in paths:
        values.update(tcl_values(path))
    sources = " and ".join(str(path) for path in paths)

    def value(name):
        if name not in values:
            raise SettingsError(f"no {name} in {sources}")
        return values[name]

    def number(name):
        try:
            return float(value(name))
        except ValueError:
            raise SettingsError(f"{name} is '{value(name)}', not a number") from None

    def words(name):
        return values[name].split() if name in values else None

    pins = []
    for line in value("pin_plan").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            match = re.fullmatch(r"(north|south|east|west)\s+(\w+)\s+\{(.*)\}", line)
            if not match:
                raise SettingsError(f"pin_plan line '{line}' is not EDGE LAYER {{PATTERNS}}")
            edge, layer, patterns = match.groups()
            pins.append((edge, layer, patterns.split()))
    regions = re.findall(r"^\s*(\w+)\s+\{", value("unit_patterns"), re.M)
    low, high = value("utilization_range").split()
    settings = {
        "utilization_range": (float(low), float(high)),
        "window_density": number("window_density"),
        "window_min_area": number("window_min_area"),
        "window_units": value("window_units").split(),
        "max_signal_layer": value("max_signal_layer"),
        "pin_plan": pins,
        "regions": regions,
        "chains": {"clk": int(value("scan_chains_clk")), "cfg_clk": int(value("scan_chains_cfg"))},
        "macro_halo": number("macro_halo"),
        "spares": None,
        "async_inputs": values.get("async_inputs", "").split(),
        "port_buffer_reach": number("port_buffer_reach") if "port_buffer_reach" in values else None,
        "aspect_ratio": number("aspect_ratio") if "aspect_ratio" in values else None,
        "frozen_core": None,
        "core_margin": number("core_margin") if "core_margin" in values else None,
        "limits_file": values.get("limits_file"),
        "sram_orientations": words("sram_orientations"),
        "sram_end_channels": words("sram_end_channels"),
        "region_arrangement": None,
        "pins_below_macros": words("pins_below_macros") or [],
        "scan_pin_edge": values.get("scan_pin_edge"),
    }

    # Outline
    if "frozen_core" in values:
        core = values["frozen_core"].split()
        if len(core) != 2:
            raise SettingsError(f"frozen_core is '{values['frozen_core']}', not a width and a height")
        settings["frozen_core"] = tuple(float(size) for size in core)

    # Region arrangement, one relation a line
    if "region_arrangement" in values:
        settings["region_arrangement"] = []
        for line in values["region_arrangement"].splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            relation = line.split()
            if len(relation) != 3 or relation[1] not in SIDES:
                raise SettingsError(f"region_arrangement line '{line}' is not REGION {'|'.join(SIDES)} REGION")
            settings["region_arrangement"].append(tuple(relation))

    # Spare cells, where the settings plan them
    names = ("spare_cluster", "spare_tie_high", "spare_tie_low", "spare_pin_keepout")
    if all(name in values for name in names):
        cells = values["spare_cluster"].split()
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
                masters[name] = {"size": (0.0, 0.0), "class": "", "kind": "", "pins": {}, "pin_spans": []}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
                masters[name]["kind"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and masters[name]["class"] == "BLOCK":
                if masters[name]["pins"].get(pin) in ("INPUT", "OUTPUT"):
                    x0, _, x1, _ = (float(w) for w in [w for w in words[1:] if w != ";"][-4:])
                    masters[name]["pin_spans"].append((x0, x1))
            elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def pin_edge(master):
    width = master["size"][0]
    spans = master["pin_spans"]
    if spans and all(x0 <= 0.0 for x0, _ in spans):
        return "west"
    if spans and all(x1 >= width for _, x1 in spans):
        return "east"
    return None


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
    design = {"units": 1000, "die": None, "rows": [], "site_width": None, "pins": {}, "components": {},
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
        design["site_width"] = design["site_width"] or step_x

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


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def extent(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def planned(name, settings):
    return next(((edge, layer) for edge, layer, patterns in settings["pin_plan"]
                 if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)


def neighbour(name, box, others, direction):
    found = []
    for other, other_box in others:
        if other == name:
            continue
        if direction in ("west", "east"):
            if other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            distance = other_box[0] - box[2] if direction == "east" else box[0] - other_box[2]
        else:
            if other_box[0] >= box[2] or box[0] >= other_box[2]:
                continue
            distance = other_box[1] - box[3] if direction == "north" else box[1] - other_box[3]
        if distance >= 0:
            found.append((distance, other, other_box))
    return min(found, default=None)


def uncovered(box, blockages, margin):
    # Returns a piece of box that no blockage, taken margin wider on each
    # side, covers.
    x0, y0, x1, y1 = box
    grown = [(max(b[0] - margin, x0), max(b[1] - margin, y0), min(b[2] + margin, x1), min(b[3] + margin, y1))
             for b in blockages]
    grown = [b for b in grown if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x0, x1} | {b[0] for b in grown} | {b[2] for b in grown})
    ys = sorted({y0, y1} | {b[1] for b in grown} | {b[3] for b in grown})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in grown):
                return (left, bottom, right, top)
    return None


# CHECKS
def die_area_limit(settings):
    if settings["limits_file"] is None:
        return None, "the settings have no limits_file"
    path = Path(settings["limits_file"])
    if not path.is_absolute():
        path = Path(__file__).resolve().parent.parent / path
    if not path.is_file():
        return None, f"no limits file {path}"
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        return None, f"{path} does not parse: {error}"
    goals = limits.get("goal", [])
    goals = [goal for goal in goals if isinstance(goal, dict) and goal.get("figure") == "die_area_um2"] \
        if isinstance(goals, list) else []
    if len(goals) != 1:
        return None, f"{path} has {len(goals)} [[goal]] entries for die_area_um2, not one"
    limit = goals[0].get("max")
    if isinstance(limit, bool) or not isinstance(limit, (int, float)):
        return None, f"{path} gives die_area_um2 no numeric max"
    return float(limit), None


def check_outline(design, settings):
    if design["die"] is None or not design["rows"]:
        return ["no DIEAREA or no rows"]
    missing = [name for name in ("aspect_ratio", "frozen_core", "core_margin") if settings[name] is None]
    if missing:
        return ["the settings have no " + " or ".join(missing)]
    units = design["units"]
    errors = []
    die = design["die"]
    core = core_box(design)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    frozen_width, frozen_height = settings["frozen_core"]
    aspect = settings["aspect_ratio"]
    ratio = width / height
    die_area = width * height
    limit, problem = die_area_limit(settings)
    print(f"outline: die {width:.3f} x {height:.3f} um, W:H {ratio:.4f} (planned {aspect:.4f}), "
          f"core {core_width:.3f} x {core_height:.3f} um (frozen {frozen_width:.3f} x {frozen_height:.3f}), "
          f"{die_area:.1f} um2 (limit {'unknown' if limit is None else f'{limit:g}'})")

    # Ratio
    if abs(ratio / aspect - 1.0) > ASPECT_TOLERANCE:
        errors.append(f"die W:H {ratio:.4f} is more than {100 * ASPECT_TOLERANCE:g}% off the planned {aspect:.4f}")

    # Core and margin
    if (core[2] - core[0], core[3] - core[1]) != (round(frozen_width * units), round(frozen_height * units)):
        errors.append(f"core {core_width:.3f} x {core_height:.3f} um is not the frozen "
                      f"{frozen_width:.3f} x {frozen_height:.3f} um")
    margin = round(settings["core_margin"] * units)
    if (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]) != (margin,) * 4:
        errors.append(f"the core does not stand {settings['core_margin']:g} um inside the die on every side")

    # Area
    if problem:
        errors.append(problem)
    elif die_area > limit:
        errors.append(f"die {width:.3f} x {height:.3f} um, {die_area:.1f} um2 over the limit of {limit:g} um2")
    return errors


def check_utilization(design, masters, settings):
    if not design["rows"] or not design["components"]:
        return ["no rows or components"]
    units = design["units"]
    core = core_box(design)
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
    if not design["rows"] or not design["site_width"]:
        return ["no rows"]

    # Regions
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

    # Arrangement
    relations = settings["region_arrangement"]
    if relations is None:
        errors.append("the settings have no region_arrangement")
        relations = []
    for first, side, second in relations:
        absent = [name for name in (first, second) if not design["regions"].get(name)]
        if absent:
            errors.append(f"region {absent[0]} is missing, so '{first} {side} {second}' cannot hold")
        elif not SIDES[side](extent(design["regions"][first]), extent(design["regions"][second])):
            errors.append(f"region {first} is not {side.replace('_', ' ')} {second}")

    placed = srams(design, masters)
    if not placed:
        return errors + ["no SRAMs"]
    boxes = [(name, box) for name, _, box in placed]
    full = [b["box"] for b in blockages if b["partial"] is None]
    hard = [b["box"] for b in blockages if b["partial"] is None and not b["soft"]]
    # Blockages drawn before the macros beside them were snapped to the site
    # grid stop up to 0.04 um short of them. A remainder narrower than a site
    # holds no cell, so each blockage is taken almost a site wider on every
    # side.
    margin = design["site_width"] - 1

    # Pin edges
    edges = {}
    for name, orient, _ in placed:
        edge = pin_edge(masters[design["components"][name]["master"]])
        if edge is None or orient not in SWAPS_WEST_EAST:
            errors.append(f"SRAM {plain(name)} in orientation {orient} has no pin edge facing west or east")
        elif SWAPS_WEST_EAST[orient]:
            edges[name] = "east" if edge == "west" else "west"
        else:
            edges[name] = edge

    # Pin channels between neighbours
    channels = []
    for name, box in boxes:
        beside = neighbour(name, box, boxes, "east")
        if beside is None:
            continue
        distance, other, other_box = beside
        facing = [plain(n) for n, edge in ((name, "east"), (other, "west")) if edges.get(n) == edge]
        if distance < BACK_TO_BACK * units:
            if facing:
                errors.append(f"the pins of {' and '.join(facing)} face a gap of {distance / units:.3f} um")
            continue
        if facing:
            channels.append((box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3])))

    # Channels of the array's ends
    ends = settings["sram_end_channels"]
    if ends is None:
        errors.append("the settings have no sram_end_channels")
        ends = []
    singles = [(name, box, edges[name]) for name, box in boxes
               if edges.get(name) in ends and neighbour(name, box, boxes, edges[name]) is None]
    if singles and not channels:
        errors.append("no pin channel between SRAMs to size the end channels by")
    elif singles:
        width = min(c[2] - c[0] for c in channels)
        core = core_box(design)
        for name, box, edge in singles:
            if edge == "west":
                channels.append((max(core[0], box[0] - width), box[1], box[0], box[3]))
            else:
                channels.append((box[2], box[1], min(core[2], box[2] + width), box[3]))

    for channel in channels:
        hole = uncovered(channel, full, margin)
        if hole:
            errors.append(f"no blockage over the pin channel {channel}, open at {hole}")

    # Row gaps
    gaps = 0
    for name, box in boxes:
        above = neighbour(name, box, boxes, "north")
        if above is None or above[0] == 0:
            continue
        upper = above[2]
        gap = (max(box[0], upper[0]), box[3], min(box[2], upper[2]), upper[1])
        gaps += 1
        if uncovered(gap, hard, margin):
            errors.append(f"no hard blockage between SRAMs at {gap}")
    print(f"keep-outs: {len(blockages)} placement blockages, {len(channels)} pin channels, {gaps} row gaps, "
          f"{len(design['regions'])} regions, {len(relations)} region relations")
    return errors


def check_pins(design, masters, settings):
    errors = []
    if design["die"] is None:
        return ["no DIEAREA"]
    units = design["units"]
    x0, y0, x1, y1 = design["die"]

    # Edges whose pins stay under the array
    below = settings["pins_below_macros"]
    ceiling = None
    if below:
        placed = srams(design, masters)
        if not placed:
            return [f"no SRAMs to keep the {' and '.join(below)} pins under"]
        ceiling = min(box[1] for _, _, box in placed) - round(settings["macro_halo"] * units)

    checked = 0
    for name, pin in sorted(design["pins"].items()):
        name = plain(name)
        plan = planned(name, settings)
        if plan is None:
            errors.append(f"pin {name} has no planned edge")
            continue
        if pin["box"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        px0, py0, px1, py1 = pin["box"]
        edges = [e for e, hit in (("west", px0 == x0), ("east", px1 == x1), ("south", py0 == y0),
                                  ("north", py1 == y1)) if hit]
        if plan[0] not in edges or pin["layer"] != plan[1]:
            found = "/".join(edges) or "inside"
            errors.append(f"pin {name} is on {found} {pin['layer']}, planned {plan[0]} {plan[1]}")
        elif plan[0] in below and py1 > ceiling:
            errors.append(f"pin {name} on the {plan[0]} edge reaches {py1 / units:.3f} um, "
                          f"over the SRAMs' halo at {ceiling / units:.3f} um")
        checked += 1
    under = f", {' and '.join(below)} under {ceiling / units:.3f} um" if below else ""
    print(f"pins: {checked} checked against the plan{under}")
    return errors


def check_srams(design, masters, settings):
    if settings["sram_orientations"] is None:
        return ["the settings have no sram_orientations"]
    unknown = [o for o in settings["sram_orientations"] if o not in DEF_ORIENTATIONS]
    if unknown:
        return ["sram_orientations names unknown orientations: " + " ".join(unknown)]
    allowed = {DEF_ORIENTATIONS[o] for o in settings["sram_orientations"]}
    placed = srams(design, masters)
    errors = [f"SRAM {name} has orientation {orient}, planned {' or '.join(sorted(allowed))}"
              for name, orient, _ in placed if orient not in allowed]
    print(f"SRAMs: {len(placed)}, orientations {' '.join(sorted({o for _, o, _ in placed}))} "
          f"(planned {' '.join(sorted(allowed))})")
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

    # The stitch ends the chains toward the south edge unless scan_pin_edge is
    # east, so the scan pins must be planned on that edge.
    errors = []
    walk = "east" if settings["scan_pin_edge"] == "east" else "south"
    for port in ("scan_in[0]", "scan_out[0]"):
        plan = planned(port, settings)
        if plan is None or plan[0] != walk:
            errors.append(f"the chains are stitched toward the {walk} edge, {port} is planned on "
                          f"{plan[0] if plan else 'no edge'}")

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
    parser = argparse.ArgumentParser(description="Check a floorplan or placed DEF against the floorplan's settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(root / "settings.tcl"))
    parser.add_argument("--outline", default="",
                        help="a derivative whose settings_OUTLINE.tcl overlays the settings, such as portrait; "
                             "empty for the default")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated: " + ",".join(CHECKS + LATE_CHECKS))
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [c for c in checks if c not in CHECKS + LATE_CHECKS]
    if unknown:
        parser.error("unknown checks: " + " ".join(unknown))
    paths = [Path(args.settings)]
    if args.outline:
        paths.append(paths[0].parent / f"settings_{args.outline}.tcl")
    missing = [str(p) for p in paths if not p.is_file()]
    if missing:
        parser.error("missing settings: " + " ".join(missing))
    try:
        settings = read_settings(paths)
    except SettingsError as error:
        print(f"FAIL settings: {error}")
        return 1
    print(f"outline {args.outline or 'default'}: settings from {', '.join(str(p) for p in paths)}")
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
        if check == "outline":
            errors = check_outline(design, settings)
        elif check == "utilization":
            errors = check_utilization(design, masters, settings)
        elif check == "keepouts":
            errors = check_keepouts(design, masters, settings)
        elif check == "pins":
            errors = check_pins(design, masters, settings)
        elif check == "srams":
            errors = check_srams(design, masters, settings)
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
