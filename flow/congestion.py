#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import defaultdict

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
SIZES = {"RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region(x, y, plan):
    for macro in plan["macros"]:
        width, height = SIZES[macro["master"]]
        if inside(x, y, (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)):
            return "over " + macro["name"].split(" antenna")[0].split(" half")[0]
    for name, (low, high) in plan["channels"].items():
        if low <= y <= high:
            return f"store channel {name}"
    block = plan["estimate_block"]
    if inside(x, y, block):
        low, high = plan["estimate_channel"]
        return "estimate channel" if low <= y <= high else "estimate street"
    if y <= plan["south_strip"][1]:
        return "south strip"
    if y <= plan["lane_band"][1]:
        return "lane band"
    return "store streets"


def main():
    report, floorplan = sys.argv[1:3]
    with open(floorplan) as handle:
        plan = json.load(handle)
    # The router writes no report when nothing is over capacity.
    entries = []
    if os.path.exists(report):
        with open(report) as handle:
            entries = ENTRY.findall(handle.read())
    totals = defaultdict(lambda: [0, 0, 0.0])
    for direction, capacity, usage, _, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        total = totals[(region(x, y, plan), direction.lower())]
        total[0] += 1
        total[1] += int(usage) - int(capacity)
        total[2] = max(total[2], int(usage) / max(1, int(capacity)))
    print(f"{len(entries)} gcells over capacity")
    print(f"{'region':28s} {'direction':10s} {'gcells':>7s} {'excess':>7s} {'worst':>6s}")
    for (name, direction), (count, excess, worst) in sorted(totals.items(), key=lambda item: -item[1][0]):
        print(f"{name:28s} {direction:10s} {count:7d} {excess:7d} {worst:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
