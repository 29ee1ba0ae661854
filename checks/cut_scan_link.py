import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--link", type=int, default=4000, help="index of the scan input to cut, in file order")
args = parser.parse_args()

text = args.netlist.read_text()
links = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if args.link >= len(links):
    sys.exit(f"{args.netlist} has only {len(links)} scan inputs")
link = links[args.link]
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
owner = re.findall(r"^\s*\w+\s+(\S+)\s*\(", text[:link.start()], re.M)[-1]
print(f"{args.output}: scan input of {owner} cut from {link.group(1).strip()} and tied low")
