#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

WINDOW_OPEN = re.compile(r"^IR_VIRUS window open ([\d.]+) ns$", re.M)
WINDOW_CLOSE = re.compile(r"^IR_VIRUS window close ([\d.]+) ns (\d+) cycles$", re.M)
FIGURE = re.compile(r"^FIGURE (overlap_start_ns|overlap_end_ns) (\d+)$", re.M)
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}  # ns per unit
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
REGIONS = ["lane 0", "lane 1", "store band", "estimate block", "south strip"]
TILE = 50.0  # um, lane tiles


def fail(message):
    print(f"ir_fix: {message}", file=sys.stderr)
    sys.exit(1)


# SIMULATION
def vcd_header(path):
    unit, first, header = None, None, ""
    with open(path) as handle:
        for line in handle:
            if unit is None:
                header += line
                found = TIMESCALE.search(header)
                if found:
                    unit = int(found.group(1)) * UNITS[found.group(2)]
            if line.startswith("#"):
                first = int(line[1:])
                break
    return unit, first


def simulate(args):
    vcd = f"{args.work}/virus.vcd"
    log = f"{args.work}/virus_sim.log"
    if os.path.exists(vcd):
        os.remove(vcd)
    command = f"{args.sim} +test=virus +ir_vcd={vcd} +ir_skip={args.skip} +ir_cycles={args.cycles}"
    started = time.time()
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the virus run did not end within {args.timeout} s; take a shorter window (IRFIX_WINDOW_CYCLES)")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    text = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(text)
    seconds = time.time() - started
    if result.returncode != 0 or "BENCH PASS" not in text.splitlines():
        fail(f"test=virus did not pass on the netlist (exit {result.returncode}), see {log}")

    # The dump must lie inside the bench's own overlap figures.
    opened, closed = WINDOW_OPEN.search(text), WINDOW_CLOSE.search(text)
    figures = {name: int(value) for name, value in FIGURE.findall(text)}
    if not opened or not closed:
        fail(f"no dump window in the virus run, see {log}")
    if len(figures) != 2:
        fail(f"the virus run printed no overlap figures, see {log}")
    begin_ns, end_ns, cycles = float(opened.group(1)), float(closed.group(1)), int(closed.group(2))
    if begin_ns < figures["overlap_start_ns"] - 1 or end_ns > figures["overlap_end_ns"] + 1:
        fail(f"the dump ({begin_ns:.0f} to {end_ns:.0f} ns) leaves the overlap "
             f"({figures['overlap_start_ns']} to {figures['overlap_end_ns']} ns)")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"no dump {vcd}")
    unit, first = vcd_header(vcd)
    if unit is None or first is None:
        fail(f"{vcd} has no time scale or no time stamp")
    begin, end = round(begin_ns / unit), round(end_ns / unit)
    if first != begin:
        fail(f"{vcd} starts at {first * unit:.3f} ns, not at the window's {begin_ns:.3f} ns")

    # The end stops one step short of the close, where $dumpoff sets every
    # signal to x.
    with open(f"{args.work}/window.tcl", "w") as handle:
        handle.write(f"set window_begin {begin}\nset window_end {end - 1}\n")
    print(f"virus window {begin_ns:.2f} to {end_ns:.2f} ns, {cycles} cycles, inside the overlap "
          f"{figures['overlap_start_ns']} to {figures['overlap_end_ns']} ns; simulation {seconds:.0f} s")


# DROP MAP
def read_drops(path, supply, rail):
    """Drop in volts at every supply pin of a rail's voltage file: (instance, x, y, drop)."""
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = supply - volts if rail == "VDD" else volts
                points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                               float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the voltage file {path}: {error!r}")
    if not points:
        fail(f"no supply pins in {path}")
    return points


def hotspots(args):
    points = read_drops(args.voltages, args.supply, args.rail)
    # Spots that took no stack in an earlier round are left out, so the
    # share is taken of the worst drop that can still be worked on.
    for box in args.exclude:
        left, bottom, right, top = map(float, box.split(","))
        points = [point for point in points if not (left <= point[1] <= right and bottom <= point[2] <= top)]
    if not points:
        return
    worst = max(drop for *_rest, drop in points)
    hot = [(x, y, drop) for _name, x, y, drop in points if drop >= args.share * worst]

    # Pins closer than the link distance share a hot spot.
    parent = list(range(len(hot)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    cells = {}
    for i, (x, y, _drop) in enumerate(hot):
        cells.setdefault((int(x // args.link), int(y // args.link)), []).append(i)
    for (column, row), members in cells.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for j in cells.get((column + dx, row + dy), []):
                    for i in members:
                        if i < j and (hot[i][0] - hot[j][0]) ** 2 + (hot[i][1] - hot[j][1]) ** 2 <= args.link ** 2:
                            parent[root(i)] = root(j)
    clusters = {}
    for i in range(len(hot)):
        clusters.setdefault(root(i), []).append(hot[i])

    spots = []
    for members in clusters.values():
        xs = [x for x, _y, _drop in members]
        ys = [y for _x, y, _drop in members]
        peak = max(members, key=lambda member: member[2])
        spots.append((peak[2], len(members), min(xs) - args.margin, min(ys) - args.margin,
                      max(xs) + args.margin, max(ys) + args.margin, peak[0], peak[1]))
    spots.sort(reverse=True)
    for drop, count, left, bottom, right, top, x, y in spots[:args.most]:
        print(f"{args.rail} {1e3 * drop:.3f} {count} {left:.2f} {bottom:.2f} {right:.2f} {top:.2f} {x:.2f} {y:.2f}")


# REGIONS
def lane_tiles(points, plan):
    """Each 50 um tile of the lane area goes to the lane whose named cells hold most of it."""
    counts = {}
    for name, x, y, _drop in points:
        lane = LANE.match(name)
        if lane and area_of(x, y, plan) == "lanes":
            tile = (int(x // TILE), int(y // TILE))
            counts.setdefault(tile, {}).setdefault(lane.group(1), 0)
            counts[tile][lane.group(1)] += 1
    return {tile: max(lanes, key=lanes.get) for tile, lanes in counts.items()}


def area_of(x, y, plan):
    left, bottom, right, top = plan["estimate_block"]
    if left <= x <= right and bottom <= y <= top:
        return "estimate block"
    if y <= plan["south_strip"][1]:
        return "south strip"
    if y <= plan["lane_band"][1]:
        return "lanes"
    return "store band"


def region_of(x, y, plan, tiles, cache):
    area = area_of(x, y, plan)
    if area != "lanes":
        return area
    tile = (int(x // TILE), int(y // TILE))
    if tile not in cache:
        # An empty tile goes with the nearest tile that holds lane cells.
        nearest = min(tiles, key=lambda other: (other[0] - tile[0]) ** 2 + (other[1] - tile[1]) ** 2)
        cache[tile] = tiles[nearest]
    return f"lane {cache[tile]}"


def worst_by_region(points, plan, tiles):
    worst, cache = {}, dict(tiles)
    for name, x, y, drop in points:
        region = region_of(x, y, plan, tiles, cache)
        if region not in worst or drop > worst[region][0]:
            worst[region] = (drop, name, x, y)
    return worst


def regions(args):
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    stacks, unplaced = {}, {}
    for line in open(args.stacks) if args.stacks else []:
        rail, x, y = line.split()
        stacks.setdefault(rail, []).append((float(x), float(y)))
    for line in open(args.unplaced) if args.unplaced else []:
        rail, x, y, *blocked = line.split()
        unplaced.setdefault(rail, []).append((float(x), float(y), dict(zip(blocked[::2], map(int, blocked[1::2])))))
    rows, lines, stale = [], [], []
    for rail, supply in (("VDD", args.supply), ("VSS", 0.0)):
        before = read_drops(f"{args.before}_{rail}.csv", supply, rail)
        after = read_drops(f"{args.after}_{rail}.csv", supply, rail)
        tiles = lane_tiles(before, plan)
        if sorted(set(tiles.values())) != ["0", "1"]:
            fail(f"no lane cells of both lanes in {args.before}_{rail}.csv")
        worst_before = worst_by_region(before, plan, tiles)
        worst_after = worst_by_region(after, plan, tiles)
        placed = {}
        for x, y in stacks.get(rail, []):
            region = region_of(x, y, plan, tiles, dict(tiles))
            placed[region] = placed.get(region, 0) + 1
        for region in REGIONS:
            if region not in worst_before or region not in worst_after:
                fail(f"no {rail} pins in the {region}")
            old, new = worst_before[region], worst_after[region]
            rows.append((region, rail, old[0], new[0], placed.get(region, 0), new[1], new[2], new[3]))
            if new[0] >= old[0] - 0.5e-4:
                stale.append(f"{region} {rail}: {reason(new, placed.get(region, 0), unplaced.get(rail, []))}")

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no IR limit in {args.limits} ({error!r})")
    scale = args.scale
    over = [f"{region} {rail}" for region, rail, _old, new, *_rest in rows if 100.0 * new / args.supply > limit]
    header = (f"{'region':<15} {'rail':<4} {'before':>9} {'after':>9} {'before':>9} {'after':>9} "
              f"{'stacks':>6}  worst pin after")
    lines.append(f"worst static drop per region at {args.corner}, {args.supply:g} V, in % of the supply, at 1.0 and "
                 f"{scale:g} times the virus power; the specification's limit is {limit:g}% at 1.0 times "
                 f"and {scale * limit:g}% at {scale:g} times")
    lines.append(f"{'':<20} {'1.0 x':>19} {f'{scale:g} x':>19}")
    lines.append(header)
    for region, rail, old, new, count, name, x, y in rows:
        lines.append(f"{region:<15} {rail:<4} {percent(old, args.supply):>9} {percent(new, args.supply):>9} "
                     f"{percent(scale * old, args.supply):>9} {percent(scale * new, args.supply):>9} "
                     f"{count:>6}  {name} ({x:.0f}, {y:.0f})")
    for rail in ("VDD", "VSS"):
        old = max(row[2] for row in rows if row[1] == rail)
        new = max(row[3] for row in rows if row[1] == rail)
        lines.append(f"{'block':<15} {rail:<4} {percent(old, args.supply):>9} {percent(new, args.supply):>9} "
                     f"{percent(scale * old, args.supply):>9} {percent(scale * new, args.supply):>9}")
    lines.append("over the limit after the stage: " + (", ".join(over) if over else "none"))
    lines.append("not improved:" + ("" if stale else " none"))
    lines.extend(f"  {line}" for line in stale)
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(text)


def reason(worst, count, unplaced):
    """Why a region's worst drop did not fall."""
    _drop, name, x, y = worst
    blocked = {}
    for stretch_x, stretch_y, layers in unplaced:
        if abs(stretch_x - x) <= 20.0 and abs(stretch_y - y) <= 4.0:
            for layer, tries in layers.items():
                blocked[layer] = blocked.get(layer, 0) + tries
    if blocked:
        layers = " and ".join(f"{layer} ({tries} tries)" for layer, tries in
                              sorted(blocked.items(), key=lambda item: -item[1]))
        return (f"no stack found room on the rails by its worst pin ({name} at {x:.0f}, {y:.0f}), "
                f"where signal wires blocked every site on {layers}")
    if count == 0:
        return "no hot spot of the rail lay there, so the stage added nothing"
    return f"{count} stacks went in, but its worst pin ({name} at {x:.0f}, {y:.0f}) lies away from them"


def risen(args):
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    for rail, supply in (("VDD", args.supply), ("VSS", 0.0)):
        before = read_drops(f"{args.before}_{rail}.csv", supply, rail)
        after = read_drops(f"{args.after}_{rail}.csv", supply, rail)
        tiles = lane_tiles(before, plan)
        worst_before = worst_by_region(before, plan, tiles)
        worst_after = worst_by_region(after, plan, tiles)
        for region in REGIONS:
            old, new = (percent(worst[region][0], args.supply) for worst in (worst_before, worst_after))
            if float(new[:-1]) > float(old[:-1]):
                print(f"{region} {rail} {old} to {new}")


def percent(drop, supply):
    return f"{100.0 * drop / supply:.3f}%"


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("simulate", help="virus run on the netlist, the block's nets dumped over the overlap")
    step.add_argument("--work", required=True)
    step.add_argument("--sim", required=True, help="simulator command line of the bench with the dump bound in")
    step.add_argument("--skip", type=int, default=0, help="cycles left out at the start of the overlap")
    step.add_argument("--cycles", type=int, default=0, help="cycles dumped, 0 for the whole overlap")
    step.add_argument("--timeout", type=int, default=900)

    step = steps.add_parser("hotspots", help="clusters of the worst drop in a voltage file")
    step.add_argument("--voltages", required=True)
    step.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--share", type=float, required=True, help="share of the worst drop that is hot")
    step.add_argument("--link", type=float, required=True, help="um between pins of one hot spot")
    step.add_argument("--margin", type=float, required=True, help="um added around each hot spot")
    step.add_argument("--most", type=int, default=20)
    step.add_argument("--exclude", action="append", default=[], help="x0,y0,x1,y1 in um, left out")

    step = steps.add_parser("regions", help="worst drop per region before and after")
    step.add_argument("--floorplan", required=True)
    step.add_argument("--before", required=True, help="voltage files before, without _RAIL.csv")
    step.add_argument("--after", required=True, help="voltage files after, without _RAIL.csv")
    step.add_argument("--stacks", help="file of the stacks added, rail x y in um")
    step.add_argument("--unplaced", help="file of the stretches without room, rail x y and the blocking layers")
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--corner", default="typ")
    step.add_argument("--scale", type=float, default=1.25)
    step.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    step.add_argument("--out", required=True)

    step = steps.add_parser("risen", help="regions whose worst drop rose")
    step.add_argument("--floorplan", required=True)
    step.add_argument("--before", required=True)
    step.add_argument("--after", required=True)
    step.add_argument("--supply", type=float, required=True)

    args = parser.parse_args()
    {"simulate": simulate, "hotspots": hotspots, "regions": regions, "risen": risen}[args.step](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
