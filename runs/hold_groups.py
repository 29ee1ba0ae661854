import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDFH|DFF)")
GROUPS = ["register file inputs", "scan links", "output FIFO links", "others"]

parser = argparse.ArgumentParser()
parser.add_argument("netlists", type=Path, nargs="+", help="netlists in flow order, such as 8_cts.v 9_route.v final.v")
parser.add_argument("--kinds", type=int, default=8, help="endpoint kinds of the others to list")
args = parser.parse_args()


def fail(reason):
    print(f"hold groups: FAIL {reason}")
    sys.exit(1)


def stage_of(path):
    return re.sub(r"^\d+_", "", path.stem)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


# NETLIST
def read(path):
    text = path.read_text()
    types = {}
    pins = {}
    driver = {}
    loads = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) == "module":
            continue
        name = match.group(2).lstrip("\\")
        types[name] = match.group(1)
        pins[name] = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            nets = re.findall(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
            pins[name][pin] = nets
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for line in re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M):
        bits = re.match(r"\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*);", line)
        names = [name.strip().lstrip("\\") for name in bits.group(4).split(",")]
        indices = range(min(int(bits.group(2)), int(bits.group(3))), max(int(bits.group(2)), int(bits.group(3))) + 1) \
            if bits.group(2) else [None]
        for name in names:
            for index in indices:
                net = name if index is None else f"{name}[{index}]"
                if bits.group(1) == "input":
                    driver[net] = (None, net)
                else:
                    loads[net].append((None, net))
    if not types:
        fail(f"no cell found in {path}")
    return types, pins, driver, loads


# ENDPOINTS OF A HOLD CELL
def endpoints(netlist, start):
    types, pins, driver, loads = netlist
    found = []
    seen = {start}
    queue = [start]
    while queue:
        name = queue.pop()
        for pin, nets in pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, load_pin in loads[net]:
                    if load is not None and BUFFER.match(types[load]):
                        if load not in seen:
                            seen.add(load)
                            queue.append(load)
                    else:
                        found.append((load, load_pin))
    return found


def kind(netlist, load, pin):
    types = netlist[0]
    if load is None:
        return "output port"
    if REGISTER.match(types[load]):
        return f"{unit_of(load)} register {pin}"
    if types[load].startswith("ICG"):
        return f"{unit_of(load)} clock gate {pin}"
    return "combinational logic"


def group(netlist, start):
    types = netlist[0]
    found = endpoints(netlist, start)
    if any(load is not None and types[load].startswith("fakeregfile") for load, _ in found):
        return "register file inputs", None
    if any(pin == "SI" for _, pin in found):
        return "scan links", None
    if any(load is not None and load.startswith("u_axis_out.g_entry") and REGISTER.match(types[load])
           for load, _ in found):
        return "output FIFO links", None
    kinds = Counter(kind(netlist, load, pin) for load, pin in found)
    return "others", kinds.most_common(1)[0][0] if kinds else "no load"


# SCAN LINKS AND CLOCK-GATE LEAVES
# Scan data is taken from QN, so a link is QN of one flop to SI of the next through buffers only.
def back(netlist, net):
    types, pins, driver, _ = netlist
    passed = []
    while net in driver and driver[net][0] is not None and BUFFER.match(types[driver[net][0]]):
        name = driver[net][0]
        passed.append(name)
        net = pins[name]["A"][0]
    return driver.get(net), passed


def leaf(netlist, name):
    source, _ = back(netlist, netlist[1][name]["CLK"][0])
    if source is None:
        return "unclocked"
    return source[0] if source[0] is not None else source[1]


def scan_links(netlist):
    types, pins = netlist[0], netlist[1]
    counts = Counter()
    for name, cell in types.items():
        if not REGISTER.match(cell) or not pins[name].get("SI"):
            continue
        source, passed = back(netlist, pins[name]["SI"][0])
        if source is not None and source[0] is None:
            counts["head hold"] += sum(1 for buffer in passed if HOLD.match(buffer))
        if source is None or source[0] is None or source[1] not in ("QN", "Q"):
            continue
        relation = "cross" if leaf(netlist, source[0]) != leaf(netlist, name) else "share"
        counts[relation] += 1
        counts[f"{relation} hold"] += sum(1 for buffer in passed if HOLD.match(buffer))
    return counts


# RUNS
holds = []
others = []
links = []
for path in args.netlists:
    if not path.is_file():
        fail(f"missing {path}")
    netlist = read(path)
    cells = {}
    kinds = Counter()
    for name in netlist[0]:
        if HOLD.match(name):
            cells[name], detail = group(netlist, name)
            if detail:
                kinds[detail] += 1
    holds.append(cells)
    others.append(kinds)
    links.append(scan_links(netlist))

# TABLES
names = [path.name for path in args.netlists]
width = max(10, *(len(name) + 2 for name in names))
print(f"{'hold cells by group':24}" + "".join(f"{name:>{width}}" for name in names))
for title in GROUPS + ["all"]:
    counts = [sum(1 for value in cells.values() if title in (value, "all")) for cells in holds]
    print(f"{title:24}" + "".join(f"{count:{width}d}" for count in counts))

stages = [stage_of(path) for path in args.netlists]
added = {}
for index, cells in enumerate(holds):
    for name in cells:
        added.setdefault(name, stages[index])
last = holds[-1]
removed = sum(1 for name in added if name not in last)
print()
print(f"{'hold cells of ' + names[-1]:24}" + "".join(f"{'by ' + name:>{width}}" for name in stages))
for title in GROUPS + ["all"]:
    counts = Counter(added[cell] for cell, value in last.items() if title in (value, "all"))
    print(f"{title:24}" + "".join(f"{counts[name]:{width}d}" for name in stages))
print(f"hold cells removed before {names[-1]}: {removed}")

print()
print(f"others in {names[-1]} by their main endpoint")
for title, count in others[-1].most_common(args.kinds):
    print(f"  {title:40} {count:6d}")
rest = sum(others[-1].values()) - sum(count for _, count in others[-1].most_common(args.kinds))
if rest:
    print(f"  {'other kinds':40} {rest:6d}")

print()
print(f"{'scan links':24}" + "".join(f"{name:>{width}}" for name in names))
rows = [("links", lambda counts: counts["cross"] + counts["share"]),
        ("cross leaves", lambda counts: counts["cross"]),
        ("share a leaf", lambda counts: counts["share"]),
        ("hold cells, crossing", lambda counts: counts["cross hold"]),
        ("hold cells, sharing", lambda counts: counts["share hold"]),
        ("hold cells, chain heads", lambda counts: counts["head hold"])]
for title, value in rows:
    print(f"{title:24}" + "".join(f"{value(counts):{width}d}" for counts in links))
