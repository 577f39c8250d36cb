#!/usr/bin/env python3
"""Spare cells left unused, by kind, in the groups inside a box of the layout.

A spare is used once one of its outputs (Y, X or Q) is on a net.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\w+?)_\d+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OUTPUTS = ("Y", "X", "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    args = parser.parse_args()

    units = None
    spares = {}
    used = set()
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(3) != "tie":
                    name, group, kind, master, x, y = match.groups()
                    spares[name] = (group, kind, master, int(x), int(y))
            elif section == "NETS":
                for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line):
                    if pin in OUTPUTS:
                        used.add(instance)
    if units is None or not spares:
        print(f"spares-left: FAIL, no units or no spare cells in {args.def_file}")
        return 1
    x0, y0, x1, y1 = (value * units for value in args.box)
    inside = {name: entry for name, entry in spares.items() if x0 <= entry[3] <= x1 and y0 <= entry[4] <= y1}
    groups = sorted({entry[0] for entry in inside.values()})
    left, taken = Counter(), Counter()
    masters = defaultdict(set)
    for name, (group, kind, master, _, _) in inside.items():
        (taken if name in used else left)[kind] += 1
        masters[kind].add(master)
    print(f"spares in {len(groups)} groups inside x {args.box[0]:g} to {args.box[2]:g} um, y {args.box[1]:g} to {args.box[3]:g} um "
          f"(spare_{', spare_'.join(groups)})")
    print(f"{'kind':<8} {'cell':<18} {'left':>5} {'used':>5}")
    for kind in sorted(set(left) | set(taken)):
        print(f"{kind:<8} {' '.join(sorted(masters[kind])):<18} {left[kind]:>5} {taken[kind]:>5}")
    print(f"{'all':<8} {'':<18} {sum(left.values()):>5} {sum(taken.values()):>5}")
    print(f"used in the whole layout: {len(used)} ({' '.join(sorted(used))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
