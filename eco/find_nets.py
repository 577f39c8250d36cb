#!/usr/bin/env python3
"""Nets of a layout's netlist that already carry a wanted function.

Every register output gets random values, and every net of the netlist is
simulated on them as in eco_cones.py. A term is a Python expression over
register outputs, written as R("instance") or R("instance", "pin"); the nets
whose values equal the term, or its complement, are listed with their driver
and load count.
"""
import argparse
import sys
from collections import defaultdict

import numpy as np

from eco_cones import Netlist, Signatures, read_liberty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--terms", required=True, help="file of 'name = expression' lines")
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for liberty in args.liberty:
        read_liberty(liberty, directions, functions)
    netlist = Netlist(args.netlist, directions)
    values = Signatures(netlist, functions, args.words)

    def register(name, pin="Q"):
        if name not in netlist.cells:
            raise SystemExit(f"find_nets: FAIL, no register {name}")
        return values.pattern(f"output:{name}/{pin}[0]")

    terms = []
    with open(args.terms) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, expression = (part.strip() for part in line.split("=", 1))
            term = eval(expression, {"R": register, "np": np})
            ones = int(np.unpackbits(term.view(np.uint8)).sum())
            if min(ones, 64 * args.words - ones) < 32:
                raise SystemExit(f"find_nets: FAIL, term {name} has only {ones} ones in {64 * args.words} patterns")
            terms.append((name, expression, term.tobytes(), (~term).tobytes(), ones))

    # Every net driven by a cell; register outputs count too.
    found = defaultdict(list)
    wanted = {}
    for name, _, key, inverse, _ in terms:
        wanted.setdefault(key, []).append((name, "equal"))
        wanted.setdefault(inverse, []).append((name, "inverse"))
    for net in sorted(netlist.driver):
        key = values.key(net)
        for name, sense in wanted.get(key, []):
            cell, pin = netlist.driver[net]
            found[name].append((sense, net, f"{cell}/{pin}", netlist.cells[cell][0], len(netlist.loads[net])))

    lines = []
    for name, expression, _, _, ones in terms:
        lines.append(f"term {name} = {expression} ({ones} ones in {64 * args.words} patterns)")
        if not found[name]:
            lines.append("  none")
        for sense, net, driver, master, loads in found[name]:
            lines.append(f"  {sense:7} {net}  driver {driver} ({master}), {loads} loads")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
