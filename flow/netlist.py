import re

CELL_LINE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*[;,]", re.M)
LEF_SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)


def instances(netlist_text):
    """(master, instance name) of every cell, the escape mark removed."""
    return [(master, name.lstrip("\\")) for master, name in CELL_LINE.findall(netlist_text)]


def ports(netlist_text):
    """(direction, name, width) of the top's ports, in declaration order."""
    found = []
    for direction, msb, lsb, name in PORT_LINE.findall(netlist_text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        found.append((direction, name.lstrip("\\"), width))
    return found


def lef_sizes(paths):
    """{master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in LEF_SIZE.findall(text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None
