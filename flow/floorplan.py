#!/usr/bin/env python3
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
STORE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ESTIMATE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MIN_STREET = 40.0


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def main():
    flow_dir = os.environ["FLOW_DIR"]
    env = os.environ
    with open(os.path.join(flow_dir, "synth.v")) as handle:
        text = handle.read()
    sizes = netlist.lef_sizes([env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split())

    # AREA
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in netlist.instances(text):
        width, height = sizes[master]
        if master.startswith("RM_"):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = float(env["CORE_UTILIZATION"]) / 100
    aspect = float(env["CORE_ASPECT_RATIO"])
    core_area = (cell_area + macro_area) / utilization

    # OUTLINE
    # A frozen outline is taken as it stands, otherwise the cells set it.
    if env.get("CORE_WIDTH") and env.get("CORE_HEIGHT"):
        core_width = snap(float(env["CORE_WIDTH"]), SITE_WIDTH)
        core_height = snap(float(env["CORE_HEIGHT"]), ROW_HEIGHT)
    else:
        core_width = snap(math.sqrt(core_area / aspect), SITE_WIDTH)
        core_height = snap(core_width * aspect, ROW_HEIGHT)
    margin_x = float(env["CORE_MARGIN"])
    margin_y = snap(margin_x, ROW_HEIGHT)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    problems = []
    if die_width * die_height > float(env["DIE_AREA_LIMIT"]):
        problems.append(f"die {die_width * die_height:.0f} um2 over {env['DIE_AREA_LIMIT']}")

    # COLUMNS
    store_width, store_height = sizes[STORE]
    estimate_width, estimate_height = sizes[ESTIMATE]
    # The two macros of a pair stand MACRO_PAIR_GAP apart, side by side and
    # back to back, since the obstructions at their edges may not touch.
    # Abutted back to back, their Metal2 lies 0.06 um apart (M2.b) and their
    # n-wells closer than the 1.8 um of NW.b1.
    pair_gap = float(env["MACRO_PAIR_GAP"])
    store_free = core_width - 4 * store_width - 2 * pair_gap
    side_street = snap_down(store_free * 0.3, SITE_WIDTH)
    central_street = store_free - 2 * side_street
    if side_street < MIN_STREET or central_street < MIN_STREET:
        problems.append(f"store rows leave streets of {side_street:.1f} and {central_street:.1f} um")
    # west pairs snap up and east pairs down to the site grid
    east = snap_down(core_width - side_street - store_width, SITE_WIDTH)
    store_columns = [side_street, snap_up(side_street + store_width + pair_gap, SITE_WIDTH),
                     snap_down(east - store_width - pair_gap, SITE_WIDTH), east]
    # The estimate buffers form a block of four rows of two at the west end,
    # over the estimate pins. Rows spanning the core left only 165 um of
    # streets for some 700 nets between the south strip and the lanes, so
    # the block stays clear of that path and the lane band reaches down to the
    # south strip east of it. A street between the two columns takes the
    # traffic that crosses the block.
    estimate_street = snap_up(float(env["ESTIMATE_STREET"]), SITE_WIDTH)
    estimate_columns = [0.0, snap_up(estimate_width + estimate_street, SITE_WIDTH)]
    estimate_block_width = estimate_columns[1] + estimate_width

    # ROWS
    # North to south: row 1 (R0), channel A, row 2 (MX), row 3 (R0), channel B,
    # row 4 (MX), lane band. The estimate block sits on the south strip: E1
    # (R0) faces the strip, E2 (MX) and E3 (R0) face the estimate channel
    # between them, and E4 (MX) faces the lane band.
    channel_a = float(env["STORE_CHANNEL_A"])
    channel_b = float(env["STORE_CHANNEL_B"])
    estimate_channel = snap(float(env["ESTIMATE_CHANNEL"]), ROW_HEIGHT)
    south = snap(float(env["SOUTH_STRIP"]), ROW_HEIGHT)
    row1 = core_height - store_height
    row2 = snap_down(row1 - channel_a - store_height, ROW_HEIGHT)
    row3 = row2 - store_height - pair_gap
    row4 = snap_down(row3 - channel_b - store_height, ROW_HEIGHT)
    e1 = south
    e2 = e1 + estimate_height + pair_gap
    e3 = snap_up(e2 + estimate_height + estimate_channel, ROW_HEIGHT)
    e4 = e3 + estimate_height + pair_gap
    estimate_top = e4 + estimate_height
    lane_band = row4 - estimate_top
    if lane_band < 0.2 * core_height:
        problems.append(f"lane band only {lane_band:.0f} um high over the estimate block")

    slots = []
    for row, (y, orient) in enumerate([(row1, "R0"), (row2, "MX"), (row3, "R0"), (row4, "MX")]):
        half = row // 2
        for column, x in enumerate(store_columns):
            antenna = (row % 2) * 4 + column
            slots.append({"master": STORE, "index": 8 * half + antenna, "x": x, "y": y, "orient": orient,
                          "name": f"store row {row + 1} half {half} antenna {antenna}"})
    for row, (y, orient) in enumerate([(e1, "R0"), (e2, "MX"), (e3, "R0"), (e4, "MX")]):
        for column, x in enumerate(estimate_columns):
            antenna = 2 * row + column
            slots.append({"master": ESTIMATE, "index": antenna, "x": x, "y": y, "orient": orient,
                          "name": f"estimate row E{row + 1} antenna {antenna}"})

    # STREETS
    # The street stretches beside rows 2 and 3 and beside row 4 carry the
    # traffic between the channels and the lanes.
    street_spans = [(0.0, side_street), (store_columns[1] + store_width, store_columns[2]),
                    (store_columns[3] + store_width, core_width)]
    streets = [(x0 + margin_x, y0 + margin_y, x1 + margin_x, y1 + margin_y)
               for x0, x1 in street_spans for y0, y1 in ((row3, row2 + store_height), (row4, row4 + store_height))]

    # CHANNEL MIDDLES
    # Each store channel keeps a band of PIN_BAND at both pin edges for the
    # port and capture registers. The middle between them is left to the
    # wires that run along the channel to the streets.
    pin_band = float(env["PIN_BAND"])
    channel_middles = []
    for low, high in ((row2 + store_height, row1), (row4 + store_height, row3)):
        if high - low > 2 * pin_band + ROW_HEIGHT:
            channel_middles.append((margin_x, low + pin_band + margin_y, core_width + margin_x, high - pin_band + margin_y))

    for slot in slots:
        slot["x"] = round(slot["x"] + margin_x, 3)
        slot["y"] = round(slot["y"] + margin_y, 3)

    plan = {
        "cell_area_um2": round(cell_area), "macro_area_um2": round(macro_area),
        "utilization": utilization,
        "core": [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)],
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "die_area_um2": round(die_width * die_height),
        "side_street": side_street, "central_street": round(central_street, 3),
        "estimate_street": estimate_street,
        "estimate_block": [margin_x, round(margin_y + e1, 3), round(margin_x + estimate_block_width, 3),
                           round(margin_y + estimate_top, 3)],
        "estimate_channel": [round(margin_y + e2 + estimate_height, 3), round(margin_y + e3, 3)],
        "estimate_street_span": [round(margin_x + estimate_width, 3), round(margin_x + estimate_columns[1], 3)],
        "lane_band": [round(margin_y + estimate_top, 3), round(margin_y + row4, 3)],
        "channels": {"A": [round(margin_y + row2 + store_height, 3), round(margin_y + row1, 3)],
                     "B": [round(margin_y + row4 + store_height, 3), round(margin_y + row3, 3)]},
        "south_strip": [margin_y, round(margin_y + south, 3)],
        "streets": [[round(value, 3) for value in box] for box in streets],
        "channel_middles": [[round(value, 3) for value in box] for box in channel_middles],
        "macros": slots,
    }
    with open(os.path.join(flow_dir, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.join(flow_dir, "outline.tcl"), "w") as handle:
        handle.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        handle.write(f"set core_area {{{' '.join(map(str, plan['core']))}}}\n")
        handle.write(f"set lane_band {{{' '.join(map(str, plan['lane_band']))}}}\n")
        for name in ("streets", "channel_middles"):
            boxes = " ".join("{" + " ".join(map(str, box)) + "}" for box in plan[name])
            handle.write(f"set {name} {{{boxes}}}\n")
        handle.write("set macro_slots {\n")
        for slot in slots:
            handle.write(f"  {{{slot['master']} {slot['index']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        handle.write("}\n")

    print(f"cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um "
          f"({die_width * die_height / 1e6:.3f} mm2)")
    print(f"streets: store side {side_street:.1f}, store central {central_street:.1f} um; "
          f"estimate block {estimate_block_width:.1f} um wide; lane band {lane_band:.1f} um over the block")
    for problem in problems:
        print(f"floorplan: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
