#!/usr/bin/env python3
import argparse
import re
import sys

import check_spares


def connection(component, pin):
    return re.compile(rf"\(\s+{re.escape(component)}\s+{re.escape(pin)}\s+\)\s?")


def copy_def(source, target, dropped_components, dropped_nets, cut):
    """Copies the DEF without the dropped statements, and with the cut connections taken out of their nets."""
    section = None
    skipping = False
    cuts = 0
    with open(source, buffering=1 << 22) as reader, open(target, "w", buffering=1 << 22) as writer:
        for line in reader:
            text = line.strip()
            if skipping:
                skipping = not text.endswith(";")
                continue
            fields = text.split(maxsplit=2)
            if fields and fields[0] in ("COMPONENTS", "NETS") and section is None:
                section = fields[0]
                dropped = dropped_components if section == "COMPONENTS" else dropped_nets
                line = f"{section} {int(fields[1]) - len(dropped)} ;\n"
            elif fields and fields[0] == "END" and fields[1:2] == [section]:
                section = None
            elif section and fields[:1] == ["-"] and fields[1] in dropped:
                skipping = not text.endswith(";")
                continue
            elif section == "NETS" and cut:
                for pattern in cut:
                    line, count = pattern.subn("", line)
                    cuts += count
                if not line.strip():
                    continue
            writer.write(line)
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["float", "remove"],
                        help="float: cut one spare input from its tie net; remove: drop every group of a region")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--region", default="south strip", choices=check_spares.REGIONS)
    args = parser.parse_args()
    if args.fault == "remove" and not args.floorplan:
        parser.error("remove needs --floorplan")

    try:
        cells = check_spares.read_cells(args.lef)
        layout = check_spares.read_def(args.source, cells)
    except (check_spares.CheckError, OSError, ValueError, IndexError) as error:
        print(f"spares-doctor: FAIL, {error}")
        return 1

    # FLOATING INPUT
    if args.fault == "float":
        def kind(component):
            match = check_spares.SPARE_NAME.match(component)
            return match.group(2) if match else None

        loads = [(net.name, component, pin) for net in sorted(layout.nets.values(), key=lambda net: net.name)
                 if any(kind(component) == check_spares.TIE_KIND for component, pin in net.pins)
                 for component, pin in net.pins if kind(component) not in (None, check_spares.TIE_KIND)]
        if not loads:
            print(f"spares-doctor: FAIL, no tie net with a spare input in {args.source}")
            return 1
        net, component, pin = loads[0]
        cuts = copy_def(args.source, args.target, set(), set(), [connection(component, pin)])
        if cuts != 1:
            print(f"spares-doctor: FAIL, {component} {pin} cut {cuts} times")
            return 1
        print(f"spares-doctor: {component} {pin} cut from net {net} into {args.target}")
        return 0

    # REMOVED REGION
    try:
        bounds = check_spares.read_floorplan(args.floorplan)
        box = check_spares.register_region(layout)
    except (check_spares.CheckError, OSError, ValueError) as error:
        print(f"spares-doctor: FAIL, {error}")
        return 1
    groups = {}
    for name in layout.spares:
        match = check_spares.SPARE_NAME.match(name)
        if match and layout.spares[name][1] is not None:
            groups.setdefault(match.group(1), []).append(name)
    centres = check_spares.group_centres(layout, groups)
    regions = check_spares.classify(centres[:, 0], centres[:, 1], box, bounds)
    index = check_spares.REGIONS.index(args.region)
    removed = {name for group, region in zip(sorted(groups), regions) if region == index for name in groups[group]}
    if not removed:
        print(f"spares-doctor: FAIL, no group in the {args.region}")
        return 1
    nets = {net.name for net in layout.nets.values() if all(component in removed for component, pin in net.pins)}
    stray = sorted({(component, pin) for net in layout.nets.values() if net.name not in nets
                    for component, pin in net.pins if component in removed})
    copy_def(args.source, args.target, removed, nets, [connection(component, pin) for component, pin in stray])
    print(f"spares-doctor: {int((regions == index).sum())} groups of the {args.region} removed, "
          f"{len(removed)} cells and {len(nets)} nets, into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
