#!/usr/bin/env python3
"""A netlist copy with one more change to the scan chains, for check-scan to fail on.

Two neighbours of a chain swap places: of flops X, Y, Z, W in shift order,
each on the SCD of the next through no buffer, the copy shifts X, Z, Y, W.
The first such Y in name order away from the flops named in --keep is taken.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--keep", nargs="*", default=[], help="flops whose neighbours are left alone")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {}
    by_output = {}
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(4)))
        name = plain(match.group(3))
        flops[name] = (match, pins)
        if pins.get("Q"):
            by_output[pins["Q"]] = name
    keep = {plain(name) for name in args.keep}

    def before(name):
        return by_output.get(flops[name][1].get("SCD"))

    after = {}
    for name in flops:
        previous = before(name)
        if previous:
            after[previous] = name
    for y in sorted(flops):
        x_net = flops[y][1].get("SCD")
        z = after.get(y)
        w = after.get(z) if z else None
        if not z or not w or {y, z, w, by_output.get(x_net)} & keep or y.startswith("spare_"):
            continue
        edits = {z: x_net, y: flops[z][1]["Q"], w: flops[y][1]["Q"]}
        break
    else:
        print("scan-doctor: FAIL, no two neighbours to swap")
        return 1

    pieces = []
    last = 0
    for name in sorted(edits, key=lambda flop: flops[flop][0].start()):
        match = flops[name][0]
        body = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda _: f".SCD({edits[name]})", match.group(0), count=1, flags=re.S)
        pieces += [text[last:match.start()], body]
        last = match.end()
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan-doctor: {y} and {z} swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
