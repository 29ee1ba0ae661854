import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path, help="folder for the netlist and the placed design")
parser.add_argument("--def", dest="layout", type=Path)
parser.add_argument("--flops", type=int, default=2000)
parser.add_argument("--cell", default="DFFHQNx1_ASAP7_75t_L")
args = parser.parse_args()
args.output.mkdir(parents=True, exist_ok=True)
names = [f"idle_load_{index}" for index in range(args.flops)]

# NETLIST
# Each flop feeds its inverted output back on the ungated clock, so it toggles at every edge.
text = args.netlist.read_text()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{args.netlist} has no module")
cells = "".join(f" wire {name}_n;\n {args.cell} {name} (.CLK(clk), .D({name}_n), .QN({name}_n));\n"
                for name in names)
(args.output / "netlist.v").write_text(text[:end] + cells + text[end:])

# PLACED DESIGN
# The same flops sit in one spot near the clock pin; for placement estimates that is enough.
if args.layout:
    layout = args.layout.read_text()
    count = re.search(r"^COMPONENTS (\d+) ;", layout, re.M)
    nets = re.search(r"^NETS (\d+) ;", layout, re.M)
    clock = re.search(r"^\s*- clk ", layout[nets.end():], re.M) if nets else None
    pin = re.search(r"- clk \+ NET clk .*?\+ PLACED \( (\d+) (\d+) \)", layout, re.S)
    if not (count and nets and clock and pin):
        sys.exit(f"{args.layout} has no clk net or no COMPONENTS and NETS sections")
    x, y = int(pin.group(1)), int(pin.group(2)) + 2000
    at = nets.end() + clock.end()
    layout = (layout[:at] + "".join(f"( {name} CLK ) " for name in names) + layout[at:])
    layout = layout.replace("END NETS", "".join(f"    - {name}_n ( {name} D ) ( {name} QN ) + USE SIGNAL ;\n"
                                                 for name in names) + "END NETS", 1)
    layout = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + args.flops} ;", layout,
                    count=1, flags=re.M)
    layout = layout.replace("END COMPONENTS", "".join(f"    - {name} {args.cell} + PLACED ( {x} {y} ) N ;\n"
                                                      for name in names) + "END COMPONENTS", 1)
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) + args.flops} ;",
                    layout, count=1, flags=re.M)
    (args.output / "layout.def").write_text(layout)
print(f"{args.output}: {args.flops} toggling flops added on the ungated clock")
