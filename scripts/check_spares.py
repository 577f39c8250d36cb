#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy

CHECK = "check-spares"
TIE_KIND = "tie"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d{3,})_(\w+)_(\d+)$")
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tie", "sg13g2_antennanp", "RM_")
REGISTER_PREFIXES = ("u_reg_file.", "u_reg_port.")
REGISTER_MARGIN = 20.0
REGIONS = ["register file", "south strip", "estimate block", "lanes", "store band"]
SCAN_PINS = ("SCD", "SCE", "Q", "Q_N")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
COMPONENT_KEYWORDS = ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "GENERATE",
                      "MASKSHIFT", "UNPLACED")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT")
SHOWN_FAULTS = 20
PERCENTILE = 95


class CheckError(Exception):
    pass


class Cell:
    def __init__(self):
        self.size = None
        self.inputs = []
        self.outputs = []
        self.pins = set()


class Net:
    def __init__(self, name, pins, clock):
        self.name = name
        self.pins = pins
        self.clock = clock


class Layout:
    def __init__(self):
        self.units = None
        self.logic_x = []
        self.logic_y = []
        self.register_box = None
        self.spares = {}
        self.nets = {}
        self.pin_nets = defaultdict(list)
        self.components = 0
        self.net_count = 0
        self.ended = False


# INPUTS
def read_group(path):
    kinds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
                raise CheckError(f"{path} line {number} is not 'kind master count': {line.strip()}")
            if fields[0] in kinds:
                raise CheckError(f"{path} line {number}: kind {fields[0]} given twice")
            kinds[fields[0]] = (fields[1], int(fields[2]))
    if TIE_KIND not in kinds:
        raise CheckError(f"{path} has no '{TIE_KIND}' line")
    if len(kinds) < 2:
        raise CheckError(f"{path} lists no spare cell")
    return kinds


def read_cells(path):
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                cell = cells[name] = Cell()
            elif cell is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                cell.size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, direction, use = fields[1], None, "SIGNAL"
            elif fields[0] == "DIRECTION" and pin:
                direction = fields[1]
            elif fields[0] == "USE" and pin:
                use = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and pin == fields[1]:
                cell.pins.add(pin)
                if use not in ("POWER", "GROUND"):
                    (cell.inputs if direction == "INPUT" else cell.outputs).append(pin)
                pin = None
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                cell = None
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def read_floorplan(path):
    with open(path) as handle:
        try:
            floorplan = json.load(handle)
        except ValueError as error:
            raise CheckError(f"{path} is not JSON ({error})")
    try:
        return {"south_top": float(floorplan["south_strip"][1]),
                "lane_bottom": float(floorplan["lane_band"][0]),
                "lane_top": float(floorplan["lane_band"][1])}
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise CheckError(f"{path} lacks south_strip or lane_band ({error})")


# DEF
def read_def(path, cells):
    layout = Layout()
    with open(path, buffering=1 << 22) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "UNITS":
                layout.units = int(fields[3])
            elif keyword == "COMPONENTS":
                if layout.units is None:
                    raise CheckError(f"line {number}: COMPONENTS before UNITS")
                read_components(lines, int(fields[1]), layout, cells)
            elif keyword == "NETS":
                read_nets(lines, int(fields[1]), layout)
            elif keyword in SKIPPED_SECTIONS:
                skip_section(lines, keyword)
            elif keyword == "END" and fields[1:2] == ["DESIGN"]:
                layout.ended = True
                break
    if not layout.ended:
        raise CheckError(f"{path} has no END DESIGN, so it is cut short")
    if not layout.components:
        raise CheckError(f"{path} has no COMPONENTS")
    if not layout.net_count:
        raise CheckError(f"{path} has no NETS")
    return layout


def skip_section(lines, keyword):
    end = f"END {keyword}"
    for number, line in lines:
        if line.lstrip().startswith(end):
            return
    raise CheckError(f"the DEF ends inside {keyword}")


def read_components(lines, declared, layout, cells):
    statement = []
    start = None
    for number, line in lines:
        text = line.strip()
        if not statement:
            if not text:
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text.startswith("- "):
                raise CheckError(f"line {number}: COMPONENTS line not understood: {text[:100]}")
            start = number
        statement.append(text)
        if text.endswith(";"):
            add_component(" ".join(statement).split(), start, layout, cells)
            statement = []
    else:
        raise CheckError("the DEF ends inside COMPONENTS")
    if layout.components != declared:
        raise CheckError(f"COMPONENTS declares {declared} components and holds {layout.components}")


def add_component(fields, number, layout, cells):
    if len(fields) < 4:
        raise CheckError(f"line {number}: component not understood: {' '.join(fields)[:100]}")
    name, master = fields[1], fields[2]
    origin = None
    index = 3
    try:
        while fields[index] != ";":
            if fields[index] != "+":
                raise IndexError
            keyword = fields[index + 1]
            if keyword in PLACEMENTS:
                if fields[index + 2] != "(" or fields[index + 5] != ")":
                    raise IndexError
                origin = (int(fields[index + 3]) / layout.units, int(fields[index + 4]) / layout.units)
                index += 7
            elif keyword in COMPONENT_KEYWORDS:
                index += 2
                while fields[index] not in ("+", ";"):
                    index += 1
            else:
                raise IndexError
    except (IndexError, ValueError):
        raise CheckError(f"line {number}: component not understood: {' '.join(fields)[:100]}")
    layout.components += 1

    spare = name.startswith(SPARE_PREFIX)
    register = name.startswith(REGISTER_PREFIXES)
    logic = not spare and not master.startswith(NOT_LOGIC)
    if not (spare or register or logic):
        return
    if origin is None:
        raise CheckError(f"line {number}: {name} is not placed")
    cell = cells.get(master)
    if cell is None or cell.size is None:
        if spare:
            layout.spares[name] = (master, None, None)
            return
        raise CheckError(f"line {number}: {name} is a {master}, which the cell LEF does not hold")
    width, height = cell.size
    x, y = origin[0] + width / 2, origin[1] + height / 2
    if spare:
        layout.spares[name] = (master, x, y)
    elif logic:
        layout.logic_x.append(x)
        layout.logic_y.append(y)
    if register:
        box = layout.register_box or [origin[0], origin[1], origin[0] + width, origin[1] + height]
        layout.register_box = [min(box[0], origin[0]), min(box[1], origin[1]),
                               max(box[2], origin[0] + width), max(box[3], origin[1] + height)]


def read_nets(lines, declared, layout):
    net = None
    connecting = False
    for number, line in lines:
        text = line.strip()
        if net is None:
            if not text:
                continue
            if text.startswith("END NETS"):
                break
            if not text.startswith("- "):
                raise CheckError(f"line {number}: NETS line not understood: {text[:100]}")
            fields = text.split()
            net = Net(fields[1], [], False)
            connecting = add_connections(fields, 2, net, number)
        elif text.startswith("NEW "):
            connecting = False
        elif text.startswith("+"):
            connecting = False
        elif connecting and text.startswith("("):
            connecting = add_connections(text.split(), 0, net, number)
        else:
            raise CheckError(f"line {number}: NETS line not understood: {text[:100]}")
        if "USE CLOCK" in text:
            net.clock = True
        if text.endswith(";"):
            layout.net_count += 1
            if any(component.startswith(SPARE_PREFIX) for component, pin in net.pins):
                layout.nets[net.name] = net
                for component, pin in net.pins:
                    layout.pin_nets[(component, pin)].append(net)
            net = None
    else:
        raise CheckError("the DEF ends inside NETS")
    if layout.net_count != declared:
        raise CheckError(f"NETS declares {declared} nets and holds {layout.net_count}")


def add_connections(fields, index, net, number):
    """Adds the ( component pin ) pairs from index on, and returns False once the properties begin."""
    try:
        while index < len(fields):
            token = fields[index]
            if token in ("+", ";"):
                return False
            if token != "(":
                raise IndexError
            close = index + 3
            if fields[close] == "+" and fields[close + 1] == "SYNTHESIZED":
                close += 2
            if fields[close] != ")":
                raise IndexError
            net.pins.append((fields[index + 1], fields[index + 2]))
            index = close + 1
    except IndexError:
        raise CheckError(f"line {number}: connections of net {net.name} not understood")
    return True


# STRUCTURE
def structure_faults(layout, kinds, cells):
    """Returns the faults and the cell names of every complete group."""
    faults = []
    groups = defaultdict(dict)
    spoiled = set()
    for kind, (master, count) in kinds.items():
        if master not in cells:
            raise CheckError(f"{master} of the group file is not in the cell LEF")
    tie_master = kinds[TIE_KIND][0]
    if len(cells[tie_master].outputs) != 1:
        raise CheckError(f"tie cell {tie_master} has no single output in the cell LEF")
    tie_output = cells[tie_master].outputs[0]

    # NAMES AND MASTERS
    for name, (master, x, y) in sorted(layout.spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name}: not a spare name (spare_NNN_kind_i)")
            continue
        group, kind, index = match.group(1), match.group(2), int(match.group(3))
        if kind not in kinds:
            faults.append(f"{name}: kind {kind} is not in the group file")
            spoiled.add(group)
            continue
        if not 1 <= index <= kinds[kind][1]:
            faults.append(f"{name}: a group holds {kinds[kind][1]} of {kind}")
            spoiled.add(group)
            continue
        if master != kinds[kind][0]:
            faults.append(f"{name}: {master}, the group file gives {kinds[kind][0]}")
            spoiled.add(group)
        groups[group][(kind, index)] = name
    for group, members in sorted(groups.items()):
        missing = [f"{kind}_{index}" for kind, (master, count) in kinds.items() for index in range(1, count + 1)
                   if (kind, index) not in members]
        if missing:
            faults.append(f"group {group} lacks {', '.join(missing)}")
            spoiled.add(group)

    ties = {}
    spares = {}
    for group, members in groups.items():
        for (kind, index), name in members.items():
            (ties if kind == TIE_KIND else spares)[name] = group

    def load_of(component, pin, group):
        cell = cells.get(layout.spares[component][0]) if spares.get(component) == group else None
        return cell is not None and pin in cell.inputs

    def own_tie(net, group):
        return any(ties.get(component) == group and pin == tie_output for component, pin in net.pins)

    def chained(net, pins):
        return any(not other.startswith(SPARE_PREFIX) and pin in pins for other, pin in net.pins)

    # TIE NETS
    for net in sorted(layout.nets.values(), key=lambda net: net.name):
        drivers = [component for component, pin in net.pins if component in ties and pin == tie_output]
        if not drivers:
            continue
        if len(drivers) > 1:
            faults.append(f"net {net.name}: driven by {len(drivers)} tie cells ({', '.join(drivers)})")
        group = ties[drivers[0]]
        strangers = [f"{component} {pin}" for component, pin in net.pins
                     if component not in drivers and not load_of(component, pin, group)]
        if strangers:
            more = f" and {len(strangers) - 1} more" if len(strangers) > 1 else ""
            faults.append(f"net {net.name}: tie net of {drivers[0]} also holds {strangers[0]}{more}")

    # SPARE PINS
    for name, group in sorted(spares.items()):
        cell = cells.get(layout.spares[name][0])
        if cell is None:
            continue
        flop = "CLK" in cell.inputs
        for pin in cell.inputs:
            nets = layout.pin_nets.get((name, pin), [])
            if not nets:
                faults.append(f"{name} {pin}: input floats")
            elif len(nets) > 1:
                faults.append(f"{name} {pin}: on {len(nets)} nets")
            elif own_tie(nets[0], group):
                continue
            elif flop and pin == "CLK" and (nets[0].clock or chained(nets[0], ("CLK",))):
                faults.append(f"{name} CLK: spare flop on clock net {nets[0].name}")
            elif flop and pin in SCAN_PINS and chained(nets[0], SCAN_PINS):
                faults.append(f"{name} {pin}: spare flop in a scan chain (net {nets[0].name})")
            else:
                faults.append(f"{name} {pin}: on net {nets[0].name}, not a tie net of group {group}")
        for pin in cell.outputs:
            for net in layout.pin_nets.get((name, pin), []):
                if flop and pin in SCAN_PINS and chained(net, SCAN_PINS):
                    faults.append(f"{name} {pin}: spare flop in a scan chain (net {net.name})")
                else:
                    faults.append(f"{name} {pin}: output on net {net.name}")

    # UNKNOWN PINS
    for (component, pin), nets in sorted(layout.pin_nets.items(), key=lambda item: item[0]):
        master = layout.spares.get(component, (None,))[0]
        if master in cells and pin not in cells[master].pins:
            faults.append(f"{component} {pin}: {master} has no such pin (net {nets[0].name})")

    complete = {group: sorted(members.values()) for group, members in groups.items() if group not in spoiled}
    return faults, complete


# DISTANCE
def register_region(layout):
    if layout.register_box is None:
        raise CheckError("no component of u_reg_file or u_reg_port, so no register file region")
    x0, y0, x1, y1 = layout.register_box
    return [x0 - REGISTER_MARGIN, y0 - REGISTER_MARGIN, x1 + REGISTER_MARGIN, y1 + REGISTER_MARGIN]


def classify(xs, ys, box, bounds):
    """Index into REGIONS of every point."""
    inside = (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])
    return numpy.select([inside, ys < bounds["south_top"], ys < bounds["lane_bottom"], ys < bounds["lane_top"]],
                        [0, 1, 2, 3], 4)


def group_centres(layout, complete):
    return numpy.array([[sum(layout.spares[name][axis] for name in names) / len(names) for axis in (1, 2)]
                        for group, names in sorted(complete.items())]).reshape(-1, 2)


def summary(region, distances, groups):
    row = {"region": region, "logic_cells": int(len(distances)), "groups": int(groups), "worst_um": None,
           "p95_um": None}
    if len(distances):
        ordered = numpy.sort(distances)
        row["worst_um"] = float(ordered[-1])
        row["p95_um"] = float(ordered[math.ceil(PERCENTILE / 100 * len(ordered)) - 1])
    return row


def distance_table(layout, complete, bounds):
    box = register_region(layout)
    centres = group_centres(layout, complete)
    xs = numpy.array(layout.logic_x)
    ys = numpy.array(layout.logic_y)
    if not len(xs):
        raise CheckError("no logic cells in the DEF")
    nearest = numpy.full(len(xs), numpy.inf)
    for x, y in centres:
        numpy.minimum(nearest, numpy.abs(xs - x) + numpy.abs(ys - y), out=nearest)
    cell_regions = classify(xs, ys, box, bounds)
    group_regions = classify(centres[:, 0], centres[:, 1], box, bounds)
    rows = [summary(region, nearest[cell_regions == index], numpy.count_nonzero(group_regions == index))
            for index, region in enumerate(REGIONS)]
    rows.append(summary("all", nearest, len(centres)))
    return rows, box


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF with the spare groups")
    parser.add_argument("--floorplan", help="floorplan.json, by default beside the DEF")
    parser.add_argument("--group", default="spares/group.txt")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--json", help="write the table here")
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.def_file), "floorplan.json")

    try:
        kinds = read_group(args.group)
        cells = read_cells(args.lef)
        bounds = read_floorplan(floorplan)
        layout = read_def(args.def_file, cells)
        if not layout.spares:
            raise CheckError(f"no spare cells in {args.def_file}")
        faults, complete = structure_faults(layout, kinds, cells)
        rows, box = distance_table(layout, complete, bounds) if complete else ([], None)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"{CHECK}: FAIL, {error}")
        return 1

    # REPORT
    group_size = sum(count for master, count in kinds.values())
    print(f"{CHECK}: {args.def_file}, {len(layout.spares)} spare and tie cells, "
          f"{len(complete)} complete groups of {group_size} cells")
    for fault in faults[:SHOWN_FAULTS]:
        print(f"  {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"  and {len(faults) - SHOWN_FAULTS} more")
    print(f"structural faults: {len(faults)}")
    if box:
        print(f"register file region {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um")
        print(f"{'region':<15} {'logic cells':>11} {'groups':>7} {'worst um':>9} {f'{PERCENTILE}% um':>8}")
        for row in rows:
            print(f"{row['region']:<15} {row['logic_cells']:>11,} {row['groups']:>7} {show(row['worst_um']):>9} "
                  f"{show(row['p95_um']):>8}")

    # VERDICT
    reasons = []
    if faults:
        reasons.append(f"{len(faults)} structural fault{'s' if len(faults) > 1 else ''}")
    if not complete:
        reasons.append("no complete group")
    for row in rows[:-1]:
        if not row["groups"]:
            reasons.append(f"{row['region']} holds no group")
        if row["worst_um"] is not None and row["worst_um"] > args.max_distance:
            reasons.append(f"{row['region']} worst {row['worst_um']:.1f} um over {args.max_distance:g} um")
    figures = f"{len(complete)} groups"
    if rows:
        figures += (f", worst {show(rows[-1]['worst_um'])} um and {PERCENTILE}% {show(rows[-1]['p95_um'])} um "
                    f"over {rows[-1]['logic_cells']:,} logic cells, limit {args.max_distance:g} um")
    if args.json:
        table = [{key: round(value, 1) if isinstance(value, float) else value for key, value in row.items()}
                 for row in rows]
        record = {"def": args.def_file, "limit_um": args.max_distance, "groups": len(complete),
                  "structural_faults": len(faults), "faults": faults[:SHOWN_FAULTS], "regions": table[:-1],
                  "all": table[-1] if table else None, "verdict": "FAIL" if reasons else "PASS", "reasons": reasons}
        try:
            with open(args.json, "w") as handle:
                json.dump(record, handle, indent=1)
        except OSError as error:
            reasons.append(f"cannot write {args.json}: {error}")
    if reasons:
        print(f"{CHECK}: FAIL, {', '.join(reasons)}; {figures}")
        return 1
    print(f"{CHECK}: PASS, {figures}, no structural fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
