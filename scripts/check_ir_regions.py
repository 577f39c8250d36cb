#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LIMIT_PCT = 1.6
STORE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ESTIMATE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def fail(message):
    print(f"check-ir-regions: FAIL, {message}")
    sys.exit(1)


def regions(path):
    """Bounding boxes in microns: each lane's cells, the store band and the estimate rows."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {macro: macro_size(macro) for macro in (STORE, ESTIMATE)}
    boxes = {}

    def grow(region, x, y, width=0.0, height=0.0):
        box = boxes.setdefault(region, [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]

    for name, master, x, y in COMPONENT.findall(text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]):
        x, y = int(x) / units, int(y) / units
        lane = re.match(r"g_lane\[(\d+)\]\.", name.replace("\\", ""))
        if lane:
            grow(f"lane {lane.group(1)}", x, y)
        elif master in (STORE, ESTIMATE):
            width, height = sizes[master]
            grow("store band" if master == STORE else "estimate rows", x, y, width, height)
    return boxes


def macro_size(master):
    """Macro outline from its LEF, whose paths the flow settings give."""
    for path in os.environ.get("ADDITIONAL_LEFS", "").split():
        with open(path) as handle:
            found = re.search(rf"^MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M | re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    fail(f"no LEF with the size of {master} (ADDITIONAL_LEFS)")


def worst_drops(path, supply, boxes):
    worst = {region: (0.0, "") for region in boxes}
    points = dict.fromkeys(boxes, 0)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = abs(supply - volts)
            for region, (left, bottom, right, top) in boxes.items():
                if left <= x <= right and bottom <= y <= top:
                    points[region] += 1
                    if drop >= worst[region][0]:
                        worst[region] = (drop, row["Instance"].replace("\\", ""))
    return worst, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="folder with the sign-off run's VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("def_file", help="DEF of the layout that the run analysed")
    parser.add_argument("--vdd", type=float, default=1.2, help="supply of the run's corner, volts")
    args = parser.parse_args()

    for path in (f"{args.ir}/VDD.voltage.csv", f"{args.ir}/VSS.voltage.csv", args.def_file):
        if not os.path.isfile(path):
            fail(f"no IR run to judge ({path} is missing)")
    try:
        boxes = regions(args.def_file)
        results = {net: worst_drops(f"{args.ir}/{net}.voltage.csv", supply, boxes)
                   for net, supply in (("VDD", args.vdd), ("VSS", 0.0))}
    except (KeyError, ValueError, AttributeError) as error:
        fail(f"cannot read the IR files or the DEF: {error!r}")
    missing = {"lane 0", "lane 1", "store band", "estimate rows"} - boxes.keys()
    if missing:
        fail(f"no cells for {', '.join(sorted(missing))} in {args.def_file}")

    # REPORT
    print(f"{'region':<14} {'box (um)':<32} {'net':<4} {'points':>7} {'worst':>9} {'%':>6}  at")
    overs, figures = [], []
    for region in sorted(boxes):
        left, bottom, right, top = boxes[region]
        for net, (worst, points) in results.items():
            drop, instance = worst[region]
            share = 100 * drop / args.vdd
            if not points[region]:
                fail(f"no {net} points inside {region}")
            if share > LIMIT_PCT:
                overs.append(f"{region} {net}")
            figures.append(share)
            print(f"{region:<14} {f'{left:.0f},{bottom:.0f} {right:.0f},{top:.0f}':<32} {net:<4} {points[region]:>7} "
                  f"{1e3 * drop:>6.2f} mV {share:>6.3f}  {instance}")
    summary = f"worst {max(figures):.3f}% of {args.vdd} V over {len(boxes)} regions, limit {LIMIT_PCT}%"
    if overs:
        fail(f"{summary}; over it: {', '.join(overs)}")
    print(f"check-ir-regions: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
