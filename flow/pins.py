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

SOUTH_MARGIN = 0.02  # share of the core width left free at both ends
SOUTH_GAP = 0.01  # between groups
WEST_PITCH = 6.3
WEST_MARGIN = 20.0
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
    # Spans are shares of the core width. The clock and reset come up the
    # street of the estimate block, the estimate bus lies west of it under the
    # block, and the Gram and response buses share the edge east of the block,
    # so that no output crosses a macro row.
    def share(x):
        return (x - core_x0) / core_width

    street_low, street_high = (share(x) for x in plan["estimate_street_span"])
    block_east = share(plan["estimate_block"][2])
    bus = (1 - SOUTH_MARGIN - block_east - 3 * SOUTH_GAP) / 2
    spans = {"est": (SOUTH_MARGIN, street_low - SOUTH_GAP),
             "clock": ((street_low + street_high) / 2 - SOUTH_GAP, (street_low + street_high) / 2 + SOUTH_GAP),
             "gram": (block_east + SOUTH_GAP, block_east + SOUTH_GAP + bus),
             "resp": (1 - SOUTH_MARGIN - bus, 1 - SOUTH_MARGIN)}
    south_layer = os.environ["IO_PLACER_V"]
    groups = {"est": bus_order("est", port_list), "gram": bus_order("gram", port_list),
              "resp": bus_order("resp", port_list), "clock": ["clk", "rst_n"]}
    for group, names in groups.items():
        low, high = spans[group]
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
    # The pins close up where the lane band is too short for the usual pitch,
    # since the estimate block takes the west edge below it.
    lane_low, lane_high = plan["lane_band"]
    middle = (lane_low + lane_high) / 2
    room = lane_high - lane_low - 2 * WEST_MARGIN
    pitch = min(WEST_PITCH, int(room / (len(west) - 1) / TRACK_Y) * TRACK_Y)
    start = round((middle - pitch * (len(west) - 1) / 2) / TRACK_Y) * TRACK_Y
    for place, name in enumerate(west):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {west_layer} "
                     f"-location {{0 {start + place * pitch:.2f}}} -force_to_die_boundary")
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
