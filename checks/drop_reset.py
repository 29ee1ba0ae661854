import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("rtl", type=Path, help="folder of the RTL")
parser.add_argument("output", type=Path)
parser.add_argument("--file", default="cac_cfg_ring.v")
parser.add_argument("--register", default="ring")
args = parser.parse_args()

if args.output.exists():
    shutil.rmtree(args.output)
shutil.copytree(args.rtl, args.output)
path = args.output / args.file
text = path.read_text()
pattern = re.compile(rf"if \((\w+)\)\s*\n\s*{re.escape(args.register)} <= [^;]+;\s*\n\s*else\s+")
found = pattern.search(text)
if not found:
    sys.exit(f"no reset of {args.register} in {args.file}")
path.write_text(text[:found.start()] + text[found.end():])
print(f"{path}: reset of {args.register} by {found.group(1)} removed")
