import re

STRIPE = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)")


def read_straps(def_file, units=1000.0):
    """Left and right edge in um of each vertical M9 strap of VDD and VSS in a DEF."""
    straps = {"VDD": [], "VSS": []}
    net = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("END SPECIALNETS"):
                break
            name = re.match(r"\s*-\s+(VDD|VSS)\b", line)
            if name:
                net = name.group(1)
            match = STRIPE.search(line)
            if match and net:
                half = int(match.group(1)) / units / 2.0
                centre = int(match.group(2)) / units
                straps[net].append((centre - half, centre + half))
    return straps
