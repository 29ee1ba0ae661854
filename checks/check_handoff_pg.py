#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}

parser = argparse.ArgumentParser()
parser.add_argument("pg_netlist", type=Path, help="the netlist with supply pins")
parser.add_argument("--netlist", type=Path, required=True, help="the final netlist")
parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and register file abstracts")
parser.add_argument("--top", default="lionfish_cac")
args = parser.parse_args()


def fail(reason):
    print(f"handoff pg netlist: FAIL {reason} ({args.pg_netlist})")
    sys.exit(1)


for path in [args.pg_netlist, args.netlist, *args.lef]:
    if not path.is_file():
        fail(f"missing {path}")


# SUPPLY PINS OF EACH MASTER
def supply_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in SUPPLIES:
                pins[macro][pin] = SUPPLIES[words[1]]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")


def instances(path):
    text = path.read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\b", text, re.M)
    if not header:
        fail(f"no module {args.top} in {path}")
    tokens = TOKEN.findall(text[header.end():])
    cells = {}
    ports = []
    index = 0
    statement = []
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule":
            break
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.append((words[0], words[-1]))
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1", "(") or len(words) < 3 or words[2] != "(":
            if words[0] not in ("wire", "assign", "(", "supply0", "supply1"):
                fail(f"unparsed statement in {path}: {' '.join(words[:8])}")
            continue
        cell, name = words[0], words[1].strip()
        connections = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"unparsed connection of {name} in {path}: {' '.join(words[position:position + 6])}")
            pin = words[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                word = words[position]
                depth += {"(": 1, ")": -1}.get(word, 0)
                position += 1
                if depth == 0:
                    break
                if not (depth == 1 and word == "("):
                    expression.append(word.strip())
            connections[pin] = " ".join(expression)
        if name in cells:
            fail(f"instance {name} appears twice in {path}")
        cells[name] = (cell, connections)
    else:
        fail(f"no endmodule in {path}")
    return ports, cells


masters = supply_pins(args.lef)
final_ports, final_cells = instances(args.netlist)
pg_ports, pg_cells = instances(args.pg_netlist)

# COMPARISON
problems = []
extra_ports = [port for port in pg_ports if port not in final_ports]
if sorted(extra_ports) != [("inout", "VDD"), ("inout", "VSS")]:
    problems.append(f"ports beyond the final netlist's are {extra_ports}, not inout VDD and VSS")
for port in final_ports:
    if port not in pg_ports:
        problems.append(f"port {port[1]} ({port[0]}) is missing")
for name in sorted(set(final_cells) - set(pg_cells)):
    problems.append(f"instance {name} is missing")
for name in sorted(set(pg_cells) - set(final_cells)):
    problems.append(f"instance {name} is not in the final netlist")

supplied = 0
for name in sorted(set(final_cells) & set(pg_cells)):
    cell, connections = final_cells[name]
    pg_cell, pg_connections = pg_cells[name]
    if pg_cell != cell:
        problems.append(f"{name} is {pg_cell}, {cell} in the final netlist")
        continue
    if cell not in masters:
        problems.append(f"{name}: no abstract for {cell}")
        continue
    supplies = masters[cell]
    if sorted(supplies.values()) != ["VDD", "VSS"]:
        problems.append(f"{name}: {cell} has supply pins {supplies}, not one VDD and one VSS")
        continue
    signals = {pin: net for pin, net in pg_connections.items() if pin not in supplies}
    if signals != connections:
        changed = sorted(pin for pin in set(signals) | set(connections) if signals.get(pin) != connections.get(pin))
        problems.append(f"{name}: signal pins {', '.join(changed)} differ from the final netlist")
    for pin, net in sorted(supplies.items()):
        if pin not in pg_connections:
            problems.append(f"{name}: {pin} is not connected")
        elif pg_connections[pin] != net:
            problems.append(f"{name}: {pin} is on {pg_connections[pin]}, not {net}")
    supplied += 1

if problems:
    print(f"handoff pg netlist: FAIL {len(problems)} problems ({args.pg_netlist})")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    sys.exit(1)

registers = sum(1 for cell, _ in final_cells.values() if cell.startswith("fakeregfile"))
print(f"handoff pg netlist: PASS {len(final_cells)} instances with the final netlist's cells and signal connections, "
      f"{supplied} with VDD and VSS on VDD and VSS ({registers} register files), {len(final_ports)} port declarations and VDD, VSS")
