import re
import sys


def fail(tag, reason):
    print(f"{tag}: FAIL {reason}")
    sys.exit(1)


# ABSTRACT
def block_straps(lef_text, cell, tag):
    """The M9 rectangles of each supply pin of the cell, west to east, in um."""
    macro = re.search(rf"^MACRO {re.escape(cell)}\b(.*?)^END {re.escape(cell)}\b", lef_text, re.S | re.M)
    if not macro:
        fail(tag, f"no macro {cell} in the abstract")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.S | re.M)
        if not pin:
            fail(tag, f"the abstract has no pin {net}")
        rects = []
        for layer, body in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)+)", pin.group(1)):
            if layer != "M9":
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
                rects.append(tuple(float(v) for v in rect))
        if not rects:
            fail(tag, f"pin {net} has no M9 shape in the abstract")
        straps[net] = sorted(rects)
    return (float(size.group(1)), float(size.group(2))), straps


# TECHNOLOGY VIAS
def tech_vias(lef_text):
    """Cut boxes on V9 of the fixed vias of a technology LEF, in um about the via's origin."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", lef_text, re.S | re.M):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "V9":
                box = tuple(float(v) for v in words[1:5])
                vias.setdefault(name, []).append(box)
    return {name: bounding(boxes) for name, boxes in vias.items()}


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# DEF
def def_sections(text, tag):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(tag, "the DEF gives no units")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(tag, f"the DEF has no {name} section")
        sections[name] = match.group(1)
    return int(units.group(1)), sections


def def_vias(section, scale, known, tag):
    """Cut boxes on V9 of each via that the DEF defines, in um about its origin; None for other vias."""
    vias = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        body = " ".join(words[2:])
        if "+ VIARULE" in body:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if not layers:
                fail(tag, f"via {name} has no layers")
            if layers.group(2) != "V9":
                vias[name] = None
                continue
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
            rows, columns = [int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups()] \
                if "+ ROWCOL" in body else (1, 1)
            origin = [int(v) for v in re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", body).groups()] \
                if "+ ORIGIN" in body else (0, 0)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            x0 = origin[0] - width / 2
            y0 = origin[1] - height / 2
            vias[name] = (x0 / scale, y0 / scale, (x0 + width) / scale, (y0 + height) / scale)
        elif "+ RECT" in body:
            boxes = []
            for layer, *coords in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                if layer == "V9":
                    boxes.append(tuple(int(v) / scale for v in coords))
            vias[name] = bounding(boxes) if boxes else None
        else:
            fail(tag, f"via {name} of the DEF is neither generated nor drawn")
    for name, box in known.items():
        vias.setdefault(name, box)
    return vias


def def_instances(section, cell, scale):
    """Placed instances of the cell: name, origin in um and orientation."""
    found = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and words[2] == cell:
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if place:
                found[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    return found


KEYWORDS = {"DO", "BY", "STEP", "MASK", "USE", "WEIGHT", "SOURCE", "PATTERN", "ESTCAP", "PROPERTY",
            "RECT", "POLYGON", "VIRTUAL", "ORIGINAL", "FIXEDBUMP", "SHAPE"}


def supply_vias(section, vias, scale, tag):
    """Every via placed in the VDD and VSS special nets: (net, name, x, y) in um."""
    placed = []
    for statement in section.split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in ("VDD", "VSS"):
            continue
        net = head.group(1)
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\].]*)", segment)
            x = y = None
            after_point = False
            for px, py, word in tokens:
                if px:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    after_point = True
                    continue
                # A via name follows the point that places it.
                if after_point and word not in KEYWORDS:
                    if word not in vias:
                        fail(tag, f"via {word} of {net} is defined nowhere")
                    if vias[word] is not None:
                        placed.append((net, word, x / scale, y / scale))
                after_point = False
    return placed


# STRAP COUNT
def transform(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient not in ("N", "R0"):
        return None
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def count_vias(instances, size, straps, placed, vias, tag):
    """Vias of each net whose whole V9 cut area lies on each strap, and vias of the other net there."""
    counts = {}
    for inst, (x, y, orient) in sorted(instances.items()):
        for net, rects in straps.items():
            for index, rect in enumerate(rects):
                box = transform(rect, (x, y), orient, size)
                if box is None:
                    fail(tag, f"{inst} has orientation {orient}")
                own = other = 0
                for via_net, name, vx, vy in placed:
                    cx0, cy0, cx1, cy1 = vias[name]
                    if vx + cx0 >= box[0] - 1e-6 and vx + cx1 <= box[2] + 1e-6 and \
                            vy + cy0 >= box[1] - 1e-6 and vy + cy1 <= box[3] + 1e-6:
                        if via_net == net:
                            own += 1
                        else:
                            other += 1
                counts[(inst, net, index)] = (box, own, other)
    return counts
