#!/usr/bin/env python3
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
import netlist


def unit_of(name):
    # first level of the flattened name, with any generate index
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    with open(sys.argv[1]) as handle:
        text = handle.read()
    lefs = [os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
    sizes = netlist.lef_sizes(lefs)

    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = 0
    macro_area = 0.0
    for master, name in netlist.instances(text):
        width, height = sizes[master]
        if master.startswith("RM_"):
            macros += 1
            macro_area += width * height
            continue
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += width * height
        flops[unit] += netlist.is_flop(master)

    print(f"{'unit':32} {'cells':>8} {'flops':>7} {'area_um2':>11}")
    for unit in sorted(cells):
        print(f"{unit:32} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:11.0f}")
    print(f"{'total':32} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):11.0f}")
    print(f"macros {macros}, macro area {macro_area:.0f} um2")


if __name__ == "__main__":
    main()
