#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# CONTROL REGISTERS
# The register port, register file and sequencer in full, and in each lane
# every register of at most eight bits (state, counters, indices, addresses,
# valid and end flags). The multipliers' one-bit carry and borrow registers
# are data and stay out.
SHARED = re.compile(r"^u_(reg_file|reg_port|seq)\.")
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")
LANE_DATA = re.compile(r"\.(real_carry|imag_borrow)$")
LANE_WIDTH = 8

# Cell families as a fix would ask for them
FAMILIES = [
    ("inv", r"inv"),
    ("buf", r"buf"),
    ("nand2", r"nand2b?"),
    ("nor2", r"nor2b?"),
    ("aoi21", r"a21oi"),
    ("oai21", r"o21ai"),
    ("aoi22", r"a22oi|a221oi"),
    ("xnor2", r"xnor2|xor2"),
    ("mux2", r"mux2"),
    ("and_or", r"and\d|or\d|a21o"),
    ("wide", r"nand[34]b?|nor[34]"),
]
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def base_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def family(master):
    cell = re.sub(r"^sg13g2_", "", master)
    cell = re.sub(r"_\d+$", "", cell)
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, cell):
            return name
    return None


def read_netlist(path):
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", line)
            if header:
                current = [header.group(1), {}]
                instances[header.group(2)] = current
                continue
            if current is not None:
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", line):
                    current[1][pin] = net.strip()
                if ");" in line:
                    current = None
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--percent", type=float, default=1.5)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"control_mix: FAIL, no cells read from {arguments.netlist}")
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    # REGISTERS AND THEIR WIDTHS
    flops = {name: master for name, (master, _) in instances.items() if FLOP.match(master)}
    widths = collections.Counter(base_name(name) for name in flops)
    control = []
    for name in flops:
        plain = name.replace("\\", "")
        base = base_name(name)
        if SHARED.match(plain):
            control.append(name)
        elif LANE.match(plain) and widths[base] <= LANE_WIDTH and not LANE_DATA.search(base):
            control.append(name)

    # FAN-IN CONES
    # Back from each control register's data and reset pins through gates,
    # up to registers, ports and macros.
    cone = set()
    work = [net for name in control for pin, net in instances[name][1].items() if pin not in OUTPUTS and pin != "CLK"]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        gate = driver[net]
        master, pins = instances[gate]
        if FLOP.match(master) or master.startswith("RM_"):
            continue
        cone.add(gate)
        work.extend(net for pin, net in pins.items() if pin not in OUTPUTS)

    logic = [name for name, (master, _) in instances.items() if not master.startswith("RM_")]
    mix = collections.Counter(family(instances[name][0]) for name in cone)
    other = mix.pop(None, 0)
    gates = sum(mix.values()) + other
    print(f"cells {len(logic)}, registers {len(flops)}, control registers {len(control)}, "
          f"control gates {gates} ({100.0 * gates / len(logic):.1f}% of the cells)")
    print(f"{'family':8} {'gates':>7} {'share':>7}")
    for name, _ in FAMILIES:
        print(f"{name:8} {mix[name]:7d} {100.0 * mix[name] / gates:6.1f}%")
    print(f"{'other':8} {other:7d} {100.0 * other / gates:6.1f}%")
    print(f"{'flops':8} {len(control):7d}  per {gates / len(control):.1f} control gates")
    target = arguments.percent * len(logic) / 100.0
    print(f"spares at {arguments.percent}% of the cells: {target:.0f}")


if __name__ == "__main__":
    main()
