import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_outputs: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\g<1>" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port}")
text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
open(target, "w").write(text)
