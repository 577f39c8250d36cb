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
    store_free = core_width - 4 * store_width
    side_street = snap_down(store_free * 0.3, SITE_WIDTH)
    central_street = store_free - 2 * side_street
    if side_street < MIN_STREET or central_street < MIN_STREET:
        problems.append(f"store rows leave streets of {side_street:.1f} and {central_street:.1f} um")
    # west pairs snap up and east pairs down to the site grid
    east = snap_down(core_width - side_street - store_width, SITE_WIDTH)
    store_columns = [side_street, snap_up(side_street + store_width, SITE_WIDTH),
                     snap_down(east - store_width, SITE_WIDTH), east]
    # The estimate rows keep their west pair under the estimate pins and leave
    # a side street at the east end, where response data goes down to the
    # south strip. 60% of the free width is the central street.
    estimate_free = core_width - 4 * estimate_width
    east_street = snap_down(estimate_free * 0.4, SITE_WIDTH)
    estimate_street = estimate_free - east_street
    if estimate_street < MIN_STREET or east_street < MIN_STREET:
        problems.append(f"estimate rows leave streets of {estimate_street:.1f} and {east_street:.1f} um")
    east = snap_down(core_width - east_street - estimate_width, SITE_WIDTH)
    estimate_columns = [0.0, snap_up(estimate_width, SITE_WIDTH), snap_down(east - estimate_width, SITE_WIDTH), east]

    # ROWS
    # North to south: row 1 (R0), channel A, row 2 (MX), row 3 (R0), channel B,
    # row 4 (MX), lane band, E2 (MX), E1 (R0), south strip.
    channel = float(env["STORE_CHANNEL"])
    south = snap(float(env["SOUTH_STRIP"]), ROW_HEIGHT)
    row1 = core_height - store_height
    row2 = snap_down(row1 - channel - store_height, ROW_HEIGHT)
    row3 = row2 - store_height
    row4 = snap_down(row3 - channel - store_height, ROW_HEIGHT)
    e1 = south
    e2 = e1 + estimate_height
    lane_band = row4 - (e2 + estimate_height)
    if lane_band < 0.25 * core_height:
        problems.append(f"lane band only {lane_band:.0f} um high")

    slots = []
    for row, (y, orient) in enumerate([(row1, "R0"), (row2, "MX"), (row3, "R0"), (row4, "MX")]):
        half = row // 2
        for column, x in enumerate(store_columns):
            antenna = (row % 2) * 4 + column
            slots.append({"master": STORE, "index": 8 * half + antenna, "x": x, "y": y, "orient": orient,
                          "name": f"store row {row + 1} half {half} antenna {antenna}"})
    for row, (y, orient) in enumerate([(e1, "R0"), (e2, "MX")]):
        for column, x in enumerate(estimate_columns):
            antenna = row * 4 + column
            slots.append({"master": ESTIMATE, "index": antenna, "x": x, "y": y, "orient": orient,
                          "name": f"estimate row E{row + 1} antenna {antenna}"})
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
        "estimate_street": round(estimate_street, 3), "estimate_east_street": east_street,
        "lane_band": [round(margin_y + e2 + estimate_height, 3), round(margin_y + row4, 3)],
        "channels": {"A": [round(margin_y + row2 + store_height, 3), round(margin_y + row1, 3)],
                     "B": [round(margin_y + row4 + store_height, 3), round(margin_y + row3, 3)]},
        "south_strip": [margin_y, round(margin_y + south, 3)],
        "macros": slots,
    }
    with open(os.path.join(flow_dir, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.join(flow_dir, "outline.tcl"), "w") as handle:
        handle.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        handle.write(f"set core_area {{{' '.join(map(str, plan['core']))}}}\n")
        handle.write(f"set lane_band {{{' '.join(map(str, plan['lane_band']))}}}\n")
        handle.write("set macro_slots {\n")
        for slot in slots:
            handle.write(f"  {{{slot['master']} {slot['index']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        handle.write("}\n")

    print(f"cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um "
          f"({die_width * die_height / 1e6:.3f} mm2)")
    print(f"streets: store side {side_street:.1f}, store central {central_street:.1f}, "
          f"estimate central {estimate_street:.1f} and east {east_street:.1f} um; lane band {lane_band:.1f} um")
    for problem in problems:
        print(f"floorplan: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
