#!/usr/bin/env python3
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

SIDEBAND_ORDER = ["valid", "ready", "first", "last", "slot"]
WEST_ORDER = ["reg_clk", "reg_rst_n", "reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata",
              "reg_rdata", "slot_strobe", "test_mode", "scan_en", "scan_in", "scan_out"]

# South edge spans as shares of the core width, west to east.
SOUTH_SPANS = {"est": (0.02, 0.30), "clock": (0.31, 0.33), "gram": (0.36, 0.64), "resp": (0.68, 0.96)}
WEST_PITCH = 6.3
TRACK_X = 0.48
TRACK_Y = 0.42


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)] if width else [name]


def bus_order(bus, port_list):
    data = [port for port in port_list if port[1] == f"{bus}_data"]
    sideband = [port for port in port_list if port[1].startswith(f"{bus}_") and port[1] != f"{bus}_data"]
    rank = {f"{bus}_{word}": place for place, word in enumerate(SIDEBAND_ORDER)}
    sideband.sort(key=lambda port: (rank.get(port[1], len(rank)), port[1]))
    order = []
    for _, name, width in data + sideband:
        order += bits(name, width)
    return order


def spread(names, start, end):
    if len(names) == 1:
        return [(names[0], (start + end) / 2)]
    step = (end - start) / (len(names) - 1)
    return [(name, start + place * step) for place, name in enumerate(names)]


def main():
    flow_dir = os.environ["FLOW_DIR"]
    with open(os.path.join(flow_dir, "floorplan.json")) as handle:
        plan = json.load(handle)
    with open(os.path.join(flow_dir, "synth.v")) as handle:
        port_list = netlist.ports(handle.read())
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    core_width = core_x1 - core_x0
    placed = set()
    lines = []

    # SOUTH EDGE
    south_layer = os.environ["IO_PLACER_V"]
    groups = {"est": bus_order("est", port_list), "gram": bus_order("gram", port_list),
              "resp": bus_order("resp", port_list), "clock": ["clk", "rst_n"]}
    for group, names in groups.items():
        low, high = SOUTH_SPANS[group]
        for name, x in spread(names, core_x0 + low * core_width, core_x0 + high * core_width):
            x = round(x / TRACK_X) * TRACK_X
            lines.append(f"place_pin -pin_name {{{name}}} -layer {south_layer} -location {{{x:.2f} 0}} "
                         "-force_to_die_boundary")
            placed.add(name)

    # WEST EDGE
    west_layer = os.environ["IO_PLACER_H"]
    by_name = {name: width for _, name, width in port_list}
    west = []
    for name in WEST_ORDER:
        if name in by_name:
            west += bits(name, by_name[name])
    lane_low, lane_high = plan["lane_band"]
    middle = (lane_low + lane_high) / 2
    start = round((middle - WEST_PITCH * (len(west) - 1) / 2) / TRACK_Y) * TRACK_Y
    for place, name in enumerate(west):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {west_layer} "
                     f"-location {{0 {start + place * WEST_PITCH:.2f}}} -force_to_die_boundary")
        placed.add(name)

    missing = [name for _, port, width in port_list for name in bits(port, width) if name not in placed]
    if missing:
        print(f"pins: no side for {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(os.path.join(flow_dir, "pins.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: {len(lines)} placed, {len(lines) - len(west)} south, {len(west)} west")
    return 0


if __name__ == "__main__":
    sys.exit(main())
