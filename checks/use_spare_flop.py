import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="writes a copy of a netlist with one spare flop put to use off the scan chains")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
args = parser.parse_args()


def fail(reason):
    sys.exit(f"use spare flop: {reason} ({args.netlist})")


if not args.netlist.is_file():
    fail("missing netlist")
text = args.netlist.read_text()

# CELLS AND NETS
cells = []
connected = {}
references = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
        expression = re.sub(r"\d*'[bdho][\da-fxz_]+", "", pin.group(2), flags=re.I)
        nets = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
        start = match.start(3) + pin.start()
        pins[pin.group(1)] = (nets[0] if len(nets) == 1 else None, start, match.start(3) + pin.end())
        for net in nets:
            references[net] = references.get(net, 0) + 1
            connected.setdefault(net, []).append((len(cells), pin.group(1)))
    cells.append({"type": match.group(1), "name": match.group(2).strip(), "pins": pins})
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    for net in (left, right):
        references[net] = references.get(net, 0) + 1
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M))
tie_nets = {pin[0] for cell in cells if re.match(r"TIE(HI|LO)", cell["type"]) for pin in cell["pins"].values() if pin[0]}


def net(cell, pin):
    return cell["pins"].get(pin, (None,))[0]


def unloaded(name):
    return name is None or (references.get(name, 0) <= 1 and re.sub(r"\[\d+\]$", "", name) not in ports)


def unused_spare(cell):
    return net(cell, "CLK") in tie_nets and all(unloaded(net(cell, pin)) for pin in ("Q", "QN"))


# SPARE FLOP
spare = next((cell for cell in cells if cell["type"].startswith("SDF") and unused_spare(cell)), None)
if spare is None:
    fail("no unused spare flop")
spare_ties = {net(spare, pin) for pin in ("CLK", "D", "SE", "SI")}

# IN-SERVICE FLOP ON CHAIN 0 (clk)
# The chain may start with buffers that repair put in.
current = "scan_in[0]"
donor = None
for _ in range(16):
    found = [(cells[index], pin) for index, pin in connected.get(current, [])]
    flops = [cell for cell, pin in found if pin == "SI"]
    if flops:
        donor = flops[0]
        break
    buffers = [cell for cell, pin in found if pin == "A" and net(cell, "Y")]
    if not buffers:
        break
    current = net(buffers[0], "Y")
if donor is None:
    fail("no flop found on chain 0 from scan_in[0]")

# LOAD FOR THE SPARE'S OUTPUT
# The input of another spare gate, one of the same cluster where a tie cell is shared.
gates = [cell for cell in cells if re.match(r"(INV|BUF)x", cell["type"]) and net(cell, "A") in tie_nets
         and unloaded(net(cell, "Y"))]
gates.sort(key=lambda cell: net(cell, "A") not in spare_ties)
if not gates:
    fail("no unused spare inverter or buffer")
gate = gates[0]

# EDITS
output = net(spare, "QN")
new_net = None
if output is None:
    new_net = "eco_spare_q"
    while new_net in references:
        new_net += "_0"
    output = new_net
edits = []
for cell, pin, name in [(spare, "CLK", net(donor, "CLK")), (spare, "D", net(donor, "D")), (gate, "A", output),
                        (spare, "QN", output)]:
    if pin in cell["pins"]:
        _, start, end = cell["pins"][pin]
        edits.append((start, end, f".{pin}({name})"))
if "QN" not in spare["pins"]:
    _, start, _ = spare["pins"]["CLK"]
    edits.append((start, start, f".QN({output}),\n    "))
for start, end, replacement in sorted(edits, key=lambda edit: (-edit[0], -edit[1])):
    text = text[:start] + replacement + text[end:]
if new_net:
    declaration = re.search(r"^\s*wire\s", text, re.M)
    text = text[:declaration.start()] + f"\n wire {new_net};" + text[declaration.start():]
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
print(f"{args.output}: spare flop {spare['name']} clocked with {donor['name']} on {net(donor, 'CLK')}, "
      f"data from {net(donor, 'D')}, output to {gate['name']}")
