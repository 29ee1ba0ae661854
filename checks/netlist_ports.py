import re


def declarations(path, top):
    """(direction, high, low, name) of each port of module top, from its header to the first wire."""
    ports = []
    with path.open() as stream:
        inside = False
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, None if high is None else int(high), None if low is None else int(low), name))
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def port_bits(path, top):
    """Each port bit of module top with its direction, in declaration order."""
    bits = {}
    for direction, high, low, name in declarations(path, top):
        if high is None:
            bits[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits
