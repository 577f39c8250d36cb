#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.0  # percentage points, from snapping the outline to rows and sites
ASPECT_TOLERANCE = 0.01
STORE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ESTIMATE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIDEBAND = ["valid", "ready", "first", "last", "slot"]
WEST = ("reg_", "slot_strobe", "test_mode", "scan_en", "scan_in", "scan_out")
CLOCK_PAIRS = [("A_CLK", "A_BIST_CLK"), ("B_CLK", "B_BIST_CLK")]
CHAINS = 16


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    settings.update({key: os.environ[key] for key in settings if key in os.environ})
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS"), re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for body in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units, layers,
                                   use.group(1) if use else "SIGNAL")
    nets = {}
    for body in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", body)
        if name:
            nets[name.group(1)] = body
    return units, die, rows, components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--netlist", help="synthesized netlist; default synth.v beside the DEF")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] +
                      [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in (STORE, ESTIMATE)])
    units, die, rows, components, pins, nets = read_def(args.placed_def)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
        return condition

    # OUTLINE
    core_x0 = min(x for x, _ in rows)
    core_y0 = min(y for _, y in rows)
    core_x1 = die[2] - core_x0
    core_y1 = die[3] - core_y0
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(die_area < float(settings["DIE_AREA_LIMIT"]), f"die {die_area:.0f} um2 over {settings['DIE_AREA_LIMIT']}")
    check(abs(core_width / core_height - 1.5) <= 1.5 * ASPECT_TOLERANCE,
          f"core {core_width:.1f} x {core_height:.1f} um is not 3:2")

    # UTILIZATION
    netlist = args.netlist or os.path.join(os.path.dirname(args.placed_def), "synth.v")
    with open(netlist) as handle:
        masters = re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", handle.read(), re.M)
    synthesized = sum(sizes[master][0] * sizes[master][1] for master in masters)
    utilization = 100 * synthesized / (core_width * core_height)
    check(abs(utilization - float(settings["CORE_UTILIZATION"])) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% at the floorplan, planned {settings['CORE_UTILIZATION']}%")

    # MACRO ROWS AND ORIENTATION
    macros = {name: place for name, place in components.items() if place[0] in (STORE, ESTIMATE)}
    check(len([1 for place in macros.values() if place[0] == STORE]) == 16, "not 16 store macros")
    check(len([1 for place in macros.values() if place[0] == ESTIMATE]) == 8, "not 8 estimate macros")
    # Rows from the north: the store in four rows of four, the estimate block
    # in four rows of two.
    for master, expected, per_row in ((STORE, ["N", "FS", "N", "FS"], 4), (ESTIMATE, ["FS", "N", "FS", "N"], 2)):
        heights = sorted({place[2] for place in macros.values() if place[0] == master}, reverse=True)
        check(len(heights) == len(expected), f"{master}: {len(heights)} rows, planned {len(expected)}")
        for row, (height, orient) in enumerate(zip(heights, expected)):
            members = [name for name, place in macros.items() if place[0] == master and place[2] == height]
            check(len(members) == per_row, f"{master} row {row + 1} holds {len(members)} macros")
            for name in members:
                check(macros[name][3] == orient, f"{name} is {macros[name][3]}, row {row + 1} wants {orient}")
    store_bottom = min(place[2] for place in macros.values() if place[0] == STORE)
    estimate_top = max(place[2] + sizes[ESTIMATE][1] for place in macros.values() if place[0] == ESTIMATE)
    check(store_bottom > estimate_top, "store band is not north of the estimate rows")

    # KEEP-OUTS
    halo_x = float(settings["MACRO_PLACE_HALO"].split()[0])
    halo_y = float(settings["MACRO_PIN_HALO"])
    boxes = []
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y, name))
    intruders = defaultdict(int)
    for name, (master, x, y, orient) in components.items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for x0, y0, x1, y1, macro in boxes:
            if x < x1 - 1e-3 and x + width > x0 + 1e-3 and y < y1 - 1e-3 and y + height > y0 + 1e-3:
                intruders[macro] += 1
    for macro, count in intruders.items():
        check(False, f"{count} cells inside the keep-out of {macro}")

    # PINS
    def bus_key(name):
        match = re.match(r"(est|gram|resp)_(\w+?)(?:\[(\d+)\])?$", name)
        group = ["est", "clock", "gram", "resp"].index(match.group(1)) if match else 1
        if match and match.group(2) == "data":
            return (group, 0, int(match.group(3)))
        word = match.group(2) if match else name
        rank = SIDEBAND.index(word) if word in SIDEBAND else (["clk", "rst_n"].index(word) if word in ("clk", "rst_n") else 9)
        return (group, 1, rank)

    south = []
    for name, (x, y, layers, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        bare = name.replace("\\", "")
        if bare.startswith(WEST):
            check(x <= die[0] + 1.0, f"pin {bare} is not on the west edge")
        elif bare.startswith(("est_", "gram_", "resp_")) or bare in ("clk", "rst_n"):
            check(y <= die[1] + 1.0, f"pin {bare} is not on the south edge")
            south.append((bus_key(bare), x, bare))
        else:
            check(False, f"pin {bare} has no planned side")
        for layer in layers:
            check(layer in SIGNAL_LAYERS, f"pin {bare} on {layer}")
    south.sort()
    for (key, x, name), (next_key, next_x, next_name) in zip(south, south[1:]):
        check(next_x > x, f"south pins out of order: {name} at {x:.2f} before {next_name} at {next_x:.2f}")

    # ROUTING LAYERS
    check(settings["MAX_ROUTING_LAYER"] == "Metal5", f"signals may route up to {settings['MAX_ROUTING_LAYER']}")
    for name, body in nets.items():
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body):
            if not check(layer in SIGNAL_LAYERS, f"net {name} routed on {layer}"):
                break

    # MACRO CLOCKS
    # Each BIST clock pin must sit on the net of its functional clock pin.
    pin_net = {}
    for name, body in nets.items():
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if instance in macros:
                pin_net[(instance, pin)] = name
    for name, place in macros.items():
        for functional, bist in CLOCK_PAIRS:
            if place[0] == STORE and functional.startswith("B"):
                continue
            check(pin_net.get((name, functional)) is not None, f"{name} {functional} is open")
            check(pin_net.get((name, bist)) == pin_net.get((name, functional)),
                  f"{name} {bist} on {pin_net.get((name, bist))}, {functional} on {pin_net.get((name, functional))}")

    # SCAN CHAINS
    # A chain runs Q to SCD, through any buffers or inverter pairs that
    # repair put on the way.
    sinks = defaultdict(list)
    driven = {}
    port_net = {}
    for name, body in nets.items():
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = name
            elif pin in ("Q", "X", "Y"):
                driven[(instance, pin)] = name
            else:
                sinks[name].append((instance, pin))

    def fanout(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found, frontier = [], [net]
        for _ in range(16):
            following = []
            for current in frontier:
                if current in port_net.values():
                    found.append(("PIN", current))
                for instance, pin in sinks.get(current, []):
                    if pin == "SCD":
                        found.append((instance, pin))
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components[instance][0]):
                        following.append(driven.get((instance, "X")) or driven.get((instance, "Y")))
            frontier = [net for net in following if net]
        return found

    def next_flop(net):
        scan = [instance for instance, pin in fanout(net) if pin == "SCD"]
        return scan[0] if len(scan) == 1 else None

    def reaches(net, port):
        return ("PIN", port_net.get(port)) in fanout(net)

    # Spare flops stay off the chains until a fix uses one, and such a flop
    # counts with the others once it is on a chain.
    flops = {name for name, place in components.items()
             if place[0].startswith("sg13g2_sdf") and not name.startswith("spare_")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        flop = next_flop(net)
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            net = driven.get((flop, "Q"))
            flop = next_flop(net)
        check(reaches(net, f"scan_out[{index}]"), f"chain {index} does not reach scan_out[{index}] after {length} flops")
        lengths.append(length)
    check(flops <= seen, f"{len(flops - seen)} scan flops are on no chain")
    check(all(name.startswith("spare_") for name in seen - flops), "a chain passes a cell that is no scan flop")
    core_lengths = lengths[:CHAINS - 1]
    check(max(core_lengths) - min(core_lengths) <= 1, f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({die_area / 1e6:.3f} mm2), "
          f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}% at the floorplan")
    print(f"{len(macros)} macros, {len(south)} south pins, chains of {min(lengths)} to {max(lengths)} flops")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
