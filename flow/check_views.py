#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
FEED_POINTS = 5
SOUTH_GROUPS = ["est", "clock", "gram", "resp"]
SIDEBAND_ORDER = ["valid", "ready", "first", "last", "slot"]
TEST_PORTS = ("scan_in", "scan_out", "scan_en", "test_mode")
TOLERANCE = 0.0005


def plain(name):
    return name.replace("\\", "")


def first(names):
    return f"{len(names)}, e.g. {sorted(names)[0]}"


def same_box(one, other):
    return all(abs(a - b) < TOLERANCE for a, b in zip(one, other))


# DEF NETS
def read_nets(path):
    nets, net, in_nets = {}, None, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                return nets
            if text.startswith("- "):
                net = plain(text.split()[1])
                nets[net] = [0, False]
            if net:
                nets[net][0] += text.count("( ")
                nets[net][1] |= "+ ROUTED" in text
    raise ValueError("no complete NETS section")


# FEED POINTS
# Each rail has one square near each corner of the die and one near its
# centre, within a tenth of the die's width and height.
def feed_faults(name, boxes, die):
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = {"south-west": (die[0], die[1]), "south-east": (die[2], die[1]),
              "north-west": (die[0], die[3]), "north-east": (die[2], die[3]),
              "centre": ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)}
    found = {place: 0 for place in wanted}
    for box in boxes:
        x, y = pin_order.centre(box)
        for place, (px, py) in wanted.items():
            if abs(x - px) < width / 10 and abs(y - py) < height / 10:
                found[place] += 1
    faults = []
    if len(boxes) != FEED_POINTS:
        faults.append(f"{name} has {len(boxes)} feed points, not {FEED_POINTS}")
    lost = [place for place, count in found.items() if count != 1]
    if lost:
        faults.append(f"{name} has no single feed point at {', '.join(lost)}")
    return faults


# LEF
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}$(.*?)^END {re.escape(top)}$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body = macro.group(1)
    lef = {"size": None, "class": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if size:
        lef["size"] = (float(size.group(1)), float(size.group(2)))
    kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
    if kind:
        lef["class"] = kind.group(1)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if origin:
        lef["origin"] = (float(origin.group(1)), float(origin.group(2)))
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        pin = match.group(2)
        direction = re.search(r"^\s*DIRECTION (\w+)", pin, re.M)
        use = re.search(r"^\s*USE (\w+)", pin, re.M)
        ports = []
        for port in re.finditer(r"^\s*PORT$(.*?)^\s*END$", pin, re.M | re.S):
            ports += shapes(port.group(1))
        lef["pins"][plain(match.group(1))] = {"direction": direction.group(1) if direction else None,
                                              "use": use.group(1) if use else "SIGNAL", "ports": ports}
    for block in re.finditer(r"^  OBS$(.*?)^  END$", body, re.M | re.S):
        for layer, box in shapes(block.group(1)):
            lef["obstructions"].setdefault(layer, []).append(box)
    return lef


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"unread shape '{line.strip()}'")
            found.append((layer, tuple(float(value) for value in words[1:5])))
        else:
            raise ValueError(f"unread line '{line.strip()}'")
    return found


def check_lef(path, top, die, pins):
    lef = read_lef(path, top)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["class"] != "BLOCK":
        faults.append(f"CLASS {lef['class']}")
    if lef["size"] is None or abs(lef["size"][0] - width) > TOLERANCE or abs(lef["size"][1] - height) > TOLERANCE:
        faults.append(f"SIZE {lef['size']} against the DEF's die {width} x {height}")
    if lef["origin"] != (0.0, 0.0):
        faults.append(f"ORIGIN {lef['origin']}")

    # pins both ways
    lef_pins = lef["pins"]
    missing = set(pins) - set(lef_pins)
    extra = set(lef_pins) - set(pins)
    if missing:
        faults.append(f"pins missing {first(missing)}")
    if extra:
        faults.append(f"pins not in the DEF {first(extra)}")

    # direction, side, layer and place of each pin
    misses = {"direction": [], "ports": [], "side": [], "layer": [], "place": []}
    origin = (die[0], die[1], die[0], die[1])
    for name in sorted(set(pins) & set(lef_pins)):
        pin, lef_pin = pins[name], lef_pins[name]
        if lef_pin["direction"] != pin["direction"] or lef_pin["use"] != pin["use"]:
            misses["direction"].append(f"{name} {lef_pin['direction']} {lef_pin['use']}")
        wanted = sorted((layer, tuple(a - b for a, b in zip(box, origin))) for layer, box in pin["ports"])
        found = sorted(lef_pin["ports"])
        lef_die = (0.0, 0.0, width, height)
        wanted_sides = sorted(pin_order.side(box, lef_die) for _, box in wanted)
        found_sides = sorted(pin_order.side(box, lef_die) for _, box in found)
        if len(wanted) != len(found):
            misses["ports"].append(f"{name} with {len(found)}, {len(wanted)} in the DEF")
        elif wanted_sides != found_sides:
            misses["side"].append(f"{name} on {'/'.join(sorted(set(found_sides)))},"
                                  f" {'/'.join(sorted(set(wanted_sides)))} in the DEF")
        elif [layer for layer, _ in wanted] != [layer for layer, _ in found]:
            misses["layer"].append(f"{name} on {'/'.join(sorted({layer for layer, _ in found}))}")
        elif not all(same_box(one[1], other[1]) for one, other in zip(wanted, found)):
            misses["place"].append(f"{name} at {found[0][1]}")
    for kind, names in misses.items():
        if names:
            faults.append(f"{len(names)} pins differ in {kind} from the DEF, e.g. {names[0]}")

    # supply pins
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND") or name not in lef_pins:
            continue
        layers = {layer for layer, _ in lef_pins[name]["ports"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} on {' '.join(sorted(layers))}")
        faults += feed_faults(f"{name} in the LEF", [box for _, box in lef_pins[name]["ports"]],
                              (0.0, 0.0, width, height))
        supplies.append(f"{name} {len(lef_pins[name]['ports'])}")
    if not supplies:
        faults.append("no supply pins")

    # obstructions
    covered = []
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        boxes = lef["obstructions"].get(layer, [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        inside = all(box[0] >= -TOLERANCE and box[1] >= -TOLERANCE and box[2] <= width + TOLERANCE
                     and box[3] <= height + TOLERANCE for box in boxes)
        if not boxes or not inside or area < width * height * (1 - 1e-9):
            faults.append(f"{layer} is not obstructed over the whole die")
        else:
            covered.append(layer)
    if FREE_LAYER in lef["obstructions"]:
        faults.append(f"{FREE_LAYER} is obstructed, so the chip's grid cannot reach the feed points")
    figure = (f"{len(lef_pins)} pins, supply ports on {SUPPLY_LAYER} ({', '.join(supplies)}),"
              f" obstructions on {covered[0]} to {covered[-1]}" if covered else f"{len(lef_pins)} pins")
    return faults, figure


# LIBERTY
# The model must carry the operating point of the cell library it was timed
# with, and its pins the design's ports.
def library_point(path):
    point = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_(voltage|temperature) : ([-\d.]+)\s*;", line)
            if match:
                point[match.group(1)] = float(match.group(2))
            if len(point) == 2 or line.lstrip().startswith("cell"):
                break
    return point


def check_lib(path, top, corner, pins, periods):
    text = open(path).read()
    faults = []
    if text.count("{") != text.count("}"):
        faults.append("braces do not balance")
    if not re.search(rf"^library \({re.escape(top)}_{corner}\)", text, re.M):
        faults.append(f"no library {top}_{corner}")
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        return faults + [f"no cell {top}"], ""

    libraries = os.environ.get(f"{corner.upper()}_LIB_FILES", "").split()
    if not libraries:
        faults.append(f"no {corner.upper()}_LIB_FILES to take the corner's operating point from")
        point = {}
    else:
        point = library_point(libraries[0])
        model = library_point(path)
        if len(point) != 2 or point != model:
            faults.append(f"operating point {model} against {point} in {os.path.basename(libraries[0])}")

    # pins with direction, clock flag and arcs
    lib_pins = {}
    starts = [(match.start(), plain(match.group(1))) for match in re.finditer(r'^\s*pin\("([^"]+)"\)', text, re.M)]
    for place, (start, name) in enumerate(starts):
        end = starts[place + 1][0] if place + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction : (\w+)", body)
        lib_pins[name] = {"direction": direction.group(1).upper() if direction else None,
                          "clock": "clock : true" in body,
                          "arcs": re.findall(r"timing_type : (\w+)", body),
                          "period": re.search(r"minimum_period;.*?values\(\"([\d.]+)\"\)", body, re.S)}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(signals) - set(lib_pins)
    extra = set(lib_pins) - set(signals)
    if missing:
        faults.append(f"pins missing {first(missing)}")
    if extra:
        faults.append(f"pins not in the DEF {first(extra)}")
    turned = [name for name in set(signals) & set(lib_pins) if lib_pins[name]["direction"] != signals[name]["direction"]]
    if turned:
        faults.append(f"pins of another direction {first(turned)}")
    clocks = sorted(name for name, pin in lib_pins.items() if pin["clock"])
    if clocks != ["clk", "reg_clk"]:
        faults.append(f"clock pins {' '.join(clocks) or 'none'}")

    # Test ports are constant in the modelled mode, so only the functional
    # ports must have arcs.
    untimed = [name for name, pin in lib_pins.items() if not pin["clock"] and not pin["arcs"]]
    functional = [name for name in untimed if not name.startswith(TEST_PORTS)]
    if functional:
        faults.append(f"functional pins without arcs {first(functional)}")
    arcs = sum(len(pin["arcs"]) for pin in lib_pins.values())
    period = lib_pins.get("clk", {}).get("period")
    if period is None:
        faults.append("no minimum period on clk")
    else:
        periods[corner] = float(period.group(1))
    figure = (f"{point.get('voltage')} V {point.get('temperature'):g} C, {len(lib_pins)} pins, {arcs} arcs,"
              f" clk period at least {periods.get(corner)} ns"
              + (f", untimed {' '.join(sorted(untimed, key=pin_order.bit_key))}" if untimed else "")
              if point else f"{len(lib_pins)} pins")
    return faults, figure


# SPEF
def check_spef(path, top, nets, capacitance):
    names, totals, design = {}, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                fields = line.split()
                totals[plain(names.get(fields[1], fields[1]))] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    faults = []
    if design != top:
        faults.append(f"*DESIGN is {design}")

    # A net with one connection and no wire has nothing to extract.
    wanted = {name for name, (connections, routed) in nets.items() if connections > 1 or routed}
    missing = wanted - set(totals)
    if missing:
        faults.append(f"{len(missing)} of {len(wanted)} connected nets missing, e.g. {sorted(missing)[0]}")
    capacitance.append(totals)
    return faults, f"{len(totals)} nets of {len(wanted)} connected ({len(nets)} in the DEF)"


# Every corner's SPEF is one extraction scaled by the corner's factor, so
# each net's capacitance over the nominal one is that factor.
def spef_scaling(corners, capacitance, factors):
    nominal = [corner for corner in corners if factors.get(corner) == 1.0]
    if not nominal:
        return ["no corner with factor 1.0 to compare with"], ""
    base = capacitance[corners.index(nominal[0])]
    faults, figures = [], []
    for corner, totals in zip(corners, capacitance):
        if corner not in factors:
            faults.append(f"no capacitance factor for {corner}")
            continue
        ratios = [totals[name] / value for name, value in base.items() if value > 1e-4 and name in totals]
        if not ratios:
            faults.append(f"{corner} shares no net with {nominal[0]}")
            continue
        low, high = min(ratios), max(ratios)
        if abs(low - factors[corner]) > 1e-3 or abs(high - factors[corner]) > 1e-3:
            faults.append(f"{corner} is {low:.4f} to {high:.4f} times {nominal[0]}, not {factors[corner]}")
        figures.append(f"{corner} {(low + high) / 2:.3f}")
    return faults, f"net capacitance over {nominal[0]}: {', '.join(figures)}"


# CONSTRAINTS
def mode_settings(path):
    text = open(path).read()
    return {name: value for name, value in re.findall(r"^set (\w+) (\S+)$", text, re.M)}


def sdc_ports(text):
    found = set()
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        found.update(plain(name) for name in group.split())
    return found


def check_sdc(path, top, source, pins):
    text = open(path).read()
    faults = []
    if f"current_design {top}" not in text:
        faults.append("no current_design")
    settings = mode_settings(source)
    clocks = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    for clock, variable in (("clk", "clk_period"), ("reg_clk", "reg_clk_period")):
        if variable not in settings:
            faults.append(f"{os.path.basename(source)} sets no {variable}")
        elif abs(clocks.get(clock, -1.0) - float(settings[variable])) > 1e-4:
            faults.append(f"{clock} period {clocks.get(clock)} against {settings[variable]} in {os.path.basename(source)}")
    for port, variable in (("test_mode", "test_mode_value"), ("scan_en", "scan_en_value")):
        case = re.search(rf"^set_case_analysis (\d) \[get_ports \{{{port}\}}\]", text, re.M)
        if not case or case.group(1) != settings.get(variable):
            faults.append(f"{port} case {case.group(1) if case else None} against {settings.get(variable)}")

    # every port but the clocks has both bounds
    bounds = {}
    for command, bound, group in re.findall(r"^set_(input|output)_delay .*?-(min|max) .*?(\[get_ports \{[^}]*\}\])", text, re.M):
        for name in sdc_ports(group):
            bounds.setdefault((command, name), set()).add(bound)
    unbounded = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or name in clocks:
            continue
        command = "input" if pin["direction"] == "INPUT" else "output"
        if bounds.get((command, name)) != {"min", "max"}:
            unbounded.append(name)
    if unbounded:
        faults.append(f"ports without both delay bounds {first(unbounded)}")
    budgets = sorted({float(value) for value in re.findall(r"^set_(?:input|output)_delay ([\d.]+) .*-max", text, re.M)})
    return faults, (f"clocks {' '.join(f'{name} {period:g} ns' for name, period in clocks.items())},"
                    f" {len(bounds)} port delays, budgets {' '.join(f'{value:g}' for value in budgets)} ns")


# NETLISTS
def check_netlist(path, top, pins, supplies):
    with open(path) as handle:
        head = handle.read(1 << 20)
    faults = []
    module = re.search(rf"^module {re.escape(top)} ?\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w* \S+ \()", head, re.M | re.S)
    if not module:
        return [f"no module {top} with its port declarations"], ""
    ports = {}
    for direction, low, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", module.group(2), re.M):
        names = [f"{name}[{bit}]" for bit in range(int(high), int(low) + 1)] if low else [name]
        for port in names:
            ports[plain(port)] = direction.upper()
    wanted = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wanted.update({name: "INOUT" for name in supplies})
    missing = set(wanted) - set(ports)
    extra = set(ports) - set(wanted)
    turned = [name for name in set(wanted) & set(ports) if wanted[name] != ports[name]]
    if missing:
        faults.append(f"ports missing {first(missing)}")
    if extra:
        faults.append(f"ports not in the DEF {first(extra)}")
    if turned:
        faults.append(f"ports of another direction {first(turned)}")
    return faults, f"{len(ports)} ports"


# PIN ORDER
# The south edge must follow the abutting channel's order: the estimate bus,
# the clock and reset, the Gram bus and the response bus, each with bit 0
# westmost and its sideband east of its data. Every other signal pin is on
# the west edge.
def south_key(name):
    if name in ("clk", "rst_n"):
        return (SOUTH_GROUPS.index("clock"), 0, ["clk", "rst_n"].index(name))
    bus, _, rest = name.partition("_")
    if bus not in SOUTH_GROUPS:
        return None
    base, bit = pin_order.bit_key(name)
    if base == f"{bus}_data":
        return (SOUTH_GROUPS.index(bus), 0, bit)
    word = rest.split("[")[0]
    if word not in SIDEBAND_ORDER:
        return None
    return (SOUTH_GROUPS.index(bus), 1, SIDEBAND_ORDER.index(word))


def check_pin_order(path, top, die, pins):
    faults = []
    rows = pin_order.pin_rows(die, pins)
    south = [name for where, name, *_ in rows if where == "south"]
    wanted = sorted((name for name in pins if pins[name]["use"] == "SIGNAL" and south_key(name) is not None),
                    key=south_key)
    if south != wanted:
        place = next((i for i, (one, other) in enumerate(zip(south, wanted)) if one != other), min(len(south), len(wanted)))
        faults.append(f"south edge place {place} holds {south[place] if place < len(south) else 'nothing'},"
                      f" the channel's order wants {wanted[place] if place < len(wanted) else 'nothing'}")
    west = [name for where, name, *_ in rows if where == "west"]
    astray = [name for name in pins if pins[name]["use"] == "SIGNAL" and south_key(name) is None and name not in west]
    if astray:
        faults.append(f"pins off the west edge {first(astray)}")

    # the committed file against the DEF
    text = pin_order.pin_text(die, pins, top)
    committed = open(path).read()
    if committed != text:
        new, old = text.splitlines(), committed.splitlines()
        line = next((i for i, (one, other) in enumerate(zip(new, old)) if one != other), min(len(new), len(old)))
        faults.append(f"differs from the DEF from line {line + 1} ("
                      f"'{old[line].strip() if line < len(old) else 'end'}' against"
                      f" '{new[line].strip() if line < len(new) else 'end'}'), rewrite it with make pin-order")
    return faults, f"{len(south)} south, {len(west)} west, {len(rows) - len(south) - len(west)} supply ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir")
    parser.add_argument("views_dir")
    parser.add_argument("top")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--capacitance", nargs="+", required=True, help="CORNER=FACTOR over the nominal extraction")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--constraints", required=True, help="folder of MODE.sdc")
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()
    top, views = args.top, args.views_dir
    factors = {corner: float(value) for corner, value in (item.split("=") for item in args.capacitance)}

    definition = os.path.join(args.flow_dir, "final.def")
    try:
        die, pins = pin_order.read_pins(definition)
        nets = read_nets(definition)
    except (OSError, ValueError, pin_order.DefError) as error:
        print(f"views: FAIL, cannot read {definition} ({error})")
        return 1
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    layout_faults = []
    for name in supplies:
        layout_faults += feed_faults(f"{name} in the DEF", [box for _, box in pins[name]["ports"]], die)
    if not supplies:
        layout_faults.append("no supply pins in the DEF")
    periods, capacitance = {}, []

    checks = [(f"{top}.lef", lambda path: check_lef(path, top, die, pins)),
              (f"{top}.v", lambda path: check_netlist(path, top, pins, [])),
              (f"{top}_pg.v", lambda path: check_netlist(path, top, pins, supplies)),
              (f"{top}.gds", lambda path: ([] if filecmp.cmp(path, os.path.join(args.flow_dir, "final.gds"), shallow=False)
                                            else ["differs from final.gds"], ""))]
    for corner in args.corners:
        checks.append((f"{top}_{corner}.lib", lambda path, corner=corner: check_lib(path, top, corner, pins, periods)))
    for corner in args.corners:
        checks.append((f"{top}_{corner}.spef", lambda path: check_spef(path, top, nets, capacitance)))
    for mode in args.modes:
        source = os.path.join(args.constraints, f"{mode}.sdc")
        checks.append((f"{top}_{mode}.sdc", lambda path, source=source: check_sdc(path, top, source, pins)))
    checks.append((args.pin_order, lambda path: check_pin_order(path, top, die, pins)))

    failed = 0
    for name, check in checks:
        path = name if name == args.pin_order else os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults, figure = ["missing or empty"], ""
        else:
            try:
                faults, figure = check(path)
            except Exception as error:
                faults, figure = [f"unreadable ({type(error).__name__}: {error})"], ""
        size = os.path.getsize(path) / 1e6 if os.path.isfile(path) else 0.0
        if faults:
            failed += 1
            print(f"views {os.path.basename(name)}: FAIL, {'; '.join(faults)}")
        else:
            print(f"views {os.path.basename(name)}: PASS, {size:.1f} MB" + (f", {figure}" if figure else ""))

    # ACROSS CORNERS
    # A model written with another corner's libraries loaded keeps that
    # corner's period, so the periods must fall from slow to fast.
    ordered = [periods.get(corner) for corner in args.corners]
    corner_faults = []
    if None in ordered:
        corner_faults.append(f"no clk period from {' '.join(c for c, p in zip(args.corners, ordered) if p is None)}")
    elif any(one <= other for one, other in zip(ordered, ordered[1:])):
        corner_faults.append(f"clk periods {ordered} do not fall from {args.corners[0]} to {args.corners[-1]}")
    figure = ""
    if len(capacitance) == len(args.corners):
        scaling, figure = spef_scaling(args.corners, capacitance, factors)
        corner_faults += scaling
    else:
        corner_faults.append("not every corner's SPEF was read")
    for label, faults, text in (("layout feed points", layout_faults, f"{FEED_POINTS} per rail"),
                                ("corners", corner_faults, f"clk periods {ordered}, {figure}")):
        if faults:
            failed += 1
            print(f"views {label}: FAIL, {'; '.join(faults)}")
        else:
            print(f"views {label}: PASS, {text}")

    total = len(checks) + 2
    if failed:
        print(f"views: FAIL, {failed} of {total} checks on {views}")
        return 1
    print(f"views: PASS, {total} checks on {views}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
