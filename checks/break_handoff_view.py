#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="writes a wrong copy of a timing model (.lib), an abstract (.lef), constraints (.sdc) or a netlist (.v)")
parser.add_argument("recipe", type=Path, help="one edit a line")
parser.add_argument("view", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()


def fail(reason):
    print(f"break view: FAIL {reason}")
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced group at character {start}")


# LIBERTY
def liberty_pin(text, name):
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        fail(f"no pin {name} in {args.view}")
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", text[start:end], re.M):
        group_start = start + match.start()
        groups.append((group_start, group_end(text, group_start)))
    return groups


def shift_values(group, picoseconds):
    def shift_list(match):
        numbers = [f"{float(value) + picoseconds:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    def shift_table(match):
        return re.sub(r'"([-\d.eE,]+)"', shift_list, match.group(0))

    return re.sub(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\b.*?\}", shift_table, group, flags=re.S)


def edit_liberty(text, words):
    if words[0] == "pin" and words[2:] == ["drop"]:
        start, end = liberty_pin(text, words[1])
        return text[:start] + text[end:].lstrip("\n")
    if words[0] == "arc" and len(words) >= 5:
        name, timing_type, side, action = words[1:5]
        start, end = liberty_pin(text, name)
        chosen = []
        for group_start, group_end_at in timing_groups(text, start, end):
            group = text[group_start:group_end_at]
            if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
                continue
            early = "sdf_cond" in group
            if side == "any" or (side == "early") == early:
                chosen.append((group_start, group_end_at))
        if not chosen:
            fail(f"no {side} {timing_type} arc on {name}")
        if action == "copy" and len(words) == 6:
            groups = "".join(text[group_start:group_end_at].lstrip("\n") + "\n" for group_start, group_end_at in chosen)
            target_start, target_end = liberty_pin(text, words[5])
            if timing_groups(text, target_start, target_end):
                fail(f"{words[5]} already has arcs in {args.view}")
            closing = text.rindex("\n", target_start, target_end - 1) + 1
            return text[:closing] + groups + text[closing:]
        for group_start, group_end_at in reversed(chosen):
            group = text[group_start:group_end_at]
            if action == "drop":
                group = ""
            elif action == "add" and len(words) == 6:
                group = shift_values(group, float(words[5]))
            else:
                fail(f"unknown action in: {' '.join(words)}")
            text = text[:group_start] + group + text[group_end_at:]
        return text
    fail(f"unknown edit: {' '.join(words)}")


# LEF
def move_rect(section, name, left, distance):
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        if abs(x0 - left) > 0.0005:
            return match.group(0)
        return f"{match.group(1)}{x0 + distance:g} {y0:g} {x1 + distance:g} {y1:g}{match.group(3)}"

    moved = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)", move, section)
    if moved == section:
        fail(f"no shape of {name} starts at x {left:g} in {args.view}")
    return moved


def edit_lef(text, words):
    if words[0] == "pin":
        match = re.search(rf"^([ \t]*PIN\s+{re.escape(words[1])}[ \t]*$.*?^[ \t]*END\s+{re.escape(words[1])}[ \t]*\n)", text, re.M | re.S)
        if not match:
            fail(f"no pin {words[1]} in {args.view}")
        section = match.group(1)
        if words[2:] == ["drop"]:
            section = ""
        elif words[2] == "layer" and len(words) == 4:
            section = re.sub(r"(LAYER\s+)\S+", rf"\g<1>{words[3]}", section)
        elif words[2] == "move" and len(words) == 5:
            section = move_rect(section, words[1], float(words[3]), float(words[4]))
        else:
            fail(f"unknown edit: {' '.join(words)}")
        return text[:match.start()] + section + text[match.end():]
    if words[0] == "obstruction" and words[2:] == ["drop"]:
        match = re.search(r"^\s*OBS\b.*?^\s*END\s*$", text, re.M | re.S)
        if not match:
            fail(f"no OBS in {args.view}")
        kept = re.sub(rf"^[ \t]*LAYER\s+{re.escape(words[1])}\s*;\n([ \t]*RECT\b.*\n)*", "", match.group(0), flags=re.M)
        return text[:match.start()] + kept + text[match.end():]
    fail(f"unknown edit: {' '.join(words)}")


# CONSTRAINTS
def edit_sdc(text, words):
    if words[0] == "delay" and len(words) == 6 and words[4] == "add":
        command, clock, side, _, picoseconds = words[1:]
        side = side.lstrip("-")
        pattern = rf"^({re.escape(command)} -clock {re.escape(clock)} -{side} )([-\d.]+)"
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + float(picoseconds):.1f}",
                              text, flags=re.M)
        if count == 0:
            fail(f"no {command} -clock {clock} -{side} in {args.view}")
        return text
    fail(f"unknown edit: {' '.join(words)}")


# NETLIST
def edit_verilog(text, words):
    if words[0] == "connection" and len(words) == 4 and words[3] == "drop":
        name = words[1]
        start = text.find(f" {name} ")
        if start < 0:
            fail(f"no instance {name} in {args.view}")
        end = text.index(";", start)
        statement = text[start:end]
        kept, count = re.subn(rf",?\s*\.{re.escape(words[2])}\([^()]*\)", "", statement, count=1)
        if count == 0:
            fail(f"no pin {words[2]} on {name} in {args.view}")
        return text[:start] + kept + text[end:]
    fail(f"unknown edit: {' '.join(words)}")


if not args.recipe.is_file() or not args.view.is_file():
    fail(f"missing {args.recipe if not args.recipe.is_file() else args.view}")
text = args.view.read_text()
edit = {".lib": edit_liberty, ".lef": edit_lef, ".sdc": edit_sdc, ".v": edit_verilog}.get(args.view.suffix)
if edit is None:
    fail(f"no edits for {args.view}")
count = 0
for line in args.recipe.read_text().splitlines():
    words = line.split("#")[0].split()
    if words:
        text = edit(text, words)
        count += 1
if count == 0:
    fail(f"no edit in {args.recipe}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"break view: {args.out} from {args.view}, {count} edit lines of {args.recipe}")
