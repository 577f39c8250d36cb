#!/usr/bin/env python3
import argparse
import os
import re
import sys


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    units, die, pins, nets = 1000, None, {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section, net = None, None
                continue
            if section == "pins" and text.startswith("- "):
                use = re.search(r"\+ USE (\w+)", text)
                pins[plain(text.split()[1])] = use.group(1) if use else "SIGNAL"
            elif section == "nets":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    nets[net] = [0, False]
                if net:
                    nets[net][0] += text.count("( ")
                    nets[net][1] |= "+ ROUTED" in text
    return die, pins, nets


# LEF
def check_lef(path, top, die, pins):
    text = open(path).read()
    faults = []
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro or macro.group(1) != top:
        return [f"no MACRO {top}"], ""
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size or abs(float(size.group(1)) - die[0]) > 1e-3 or abs(float(size.group(2)) - die[1]) > 1e-3:
        faults.append(f"SIZE {size.groups() if size else None} against the DEF's die {die[0]} x {die[1]}")
    lef_pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        layers = set(re.findall(r"LAYER (\w+)", match.group(2)))
        ports = match.group(2).count("PORT")
        lef_pins[plain(match.group(1))] = (use.group(1) if use else "SIGNAL", layers, ports)
    missing = sorted(set(pins) - set(lef_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing, e.g. {missing[0]}")
    supplies = []
    for name, use in pins.items():
        if use in ("POWER", "GROUND") and name in lef_pins:
            lef_use, layers, ports = lef_pins[name]
            if lef_use != use or layers != {"TopMetal1"}:
                faults.append(f"supply pin {name} is {lef_use} on {' '.join(sorted(layers))}")
            supplies.append(f"{name} {ports}")
    obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    blocked = sorted(set(re.findall(r"LAYER (\w+)", obstruction.group(1)))) if obstruction else []
    if not blocked:
        faults.append("no obstructions")
    figure = (f"{len(lef_pins)} pins, supply ports on TopMetal1 ({', '.join(supplies)}),"
              f" obstructions on {' '.join(blocked)}")
    return faults, figure


# LIBERTY
def check_lib(path, top, corner, signals):
    text = open(path).read()
    faults = []
    if text.count("{") != text.count("}"):
        faults.append("braces do not balance")
    if not re.search(rf"^library \({re.escape(top)}_{corner}\)", text, re.M):
        faults.append(f"no library {top}_{corner}")
    if f'cell ("{top}")' not in text:
        faults.append(f"no cell {top}")
    lib_pins = {plain(name) for name in re.findall(r'^    pin\("([^"]+)"\)', text, re.M)}
    if lib_pins != signals:
        missing = sorted(signals - lib_pins)
        faults.append(f"{len(lib_pins)} pins against {len(signals)} signal ports"
                      + (f", e.g. {missing[0]} missing" if missing else ""))
    arcs = len(re.findall(r"timing_type : (?:rising_edge|setup_rising|hold_rising)", text))
    if not arcs:
        faults.append("no clocked arcs")
    return faults, f"{len(lib_pins)} pins, {arcs} clocked arcs"


# SPEF
def check_spef(path, top, nets):
    names, spef_nets, design = {}, set(), None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                spef_nets.add(plain(names.get(key, key)))
            elif line.startswith("*") and line[1:2].isdigit() and not spef_nets:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    faults = []
    if design != top:
        faults.append(f"*DESIGN is {design}")
    # A net with one connection and no wire has nothing to extract.
    wanted = {name for name, (connections, routed) in nets.items() if connections > 1 or routed}
    missing = sorted(wanted - spef_nets)
    if missing:
        faults.append(f"{len(missing)} of {len(wanted)} connected nets missing, e.g. {missing[0]}")
    return faults, f"{len(spef_nets)} nets of {len(wanted)} connected ({len(nets)} in the DEF)"


# CONSTRAINTS
def check_sdc(path, top):
    text = open(path).read()
    faults = []
    if f"current_design {top}" not in text:
        faults.append("no current_design")
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks:
        faults.append("no clocks")
    delays = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
    if not delays:
        faults.append("no port delays")
    return faults, f"clocks {' '.join(clocks)}, {delays} port delays"


# NETLISTS
def check_netlist(path, top, supplies):
    faults = []
    with open(path) as handle:
        head = handle.read(1 << 20)
    if not re.search(rf"^module {re.escape(top)} ?\(", head, re.M):
        faults.append(f"no module {top}")
    for supply in supplies:
        if not re.search(rf"^ inout {supply};", head, re.M):
            faults.append(f"no supply port {supply}")
    return faults, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir")
    parser.add_argument("views_dir")
    parser.add_argument("top")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    top, views = args.top, args.views_dir

    definition = os.path.join(args.flow_dir, "final.def")
    if not os.path.isfile(definition):
        print(f"views: FAIL, no {definition} to compare with")
        return 1
    die, pins, nets = read_def(definition)
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    supplies = sorted(set(pins) - signals)

    checks = [(f"{top}.lef", lambda path: check_lef(path, top, die, pins)),
              (f"{top}.v", lambda path: check_netlist(path, top, [])),
              (f"{top}_pg.v", lambda path: check_netlist(path, top, supplies)),
              (f"{top}.gds", lambda path: ([] if os.path.getsize(path) ==
                                            os.path.getsize(os.path.join(args.flow_dir, "final.gds"))
                                            else ["differs in size from final.gds"], ""))]
    for corner in args.corners:
        checks.append((f"{top}_{corner}.lib", lambda path, corner=corner: check_lib(path, top, corner, signals)))
        checks.append((f"{top}_{corner}.spef", lambda path: check_spef(path, top, nets)))
    for mode in args.modes:
        checks.append((f"{top}_{mode}.sdc", lambda path: check_sdc(path, top)))

    failed = 0
    for name, check in checks:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults, figure = ["missing or empty"], ""
        else:
            try:
                faults, figure = check(path)
            except Exception as error:
                faults, figure = [f"unreadable ({error})"], ""
        size = os.path.getsize(path) / 1e6 if os.path.isfile(path) else 0.0
        if faults:
            failed += 1
            print(f"views {name}: FAIL, {'; '.join(faults)}")
        else:
            print(f"views {name}: PASS, {size:.1f} MB" + (f", {figure}" if figure else ""))
    if failed:
        print(f"views: FAIL, {failed} of {len(checks)} views in {views}")
        return 1
    print(f"views: PASS, {len(checks)} views in {views}, die {die[0]} x {die[1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
