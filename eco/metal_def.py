#!/usr/bin/env python3
"""Patched and held DEF for a metal-only change written as a pin table.

The change file comes from eco/metal_nets.tcl: 'pin INSTANCE PIN NET' for
each moved pin, 'new NET' for each new net and 'route NET ...' for each net
to route again. The patched DEF is the start with the new connections and
those nets unrouted; the held DEF also makes every other regular net a
special one with its shapes, as the metal-only trial does, so that the
scratch session routes only these. spares/trial_def.py splice then takes
the new wires back into the patched DEF.
"""
import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from trial_def import WIRING_START, Entry, Technology, TrialError, read_units, sections  # noqa: E402


def read_change(path):
    moves, new, route = {}, [], []
    cells = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cells":
                cells = int(words[1])
            elif words[0] == "pin" and len(words) == 4:
                key = (words[1], words[2])
                if key in moves:
                    raise TrialError(f"{path}: pin {' '.join(key)} moved twice")
                moves[key] = words[3]
            elif words[0] == "new":
                new.append(words[1])
            elif words[0] == "route":
                route.append(words[1])
            else:
                raise TrialError(f"{path}: line not understood: {line.strip()}")
    if cells is None or not moves or not route:
        raise TrialError(f"{path}: no cells, pin or route lines")
    return moves, new, route


def hold(arguments):
    start_time = time.time()
    moves, new, route = read_change(arguments.change)
    units = read_units(arguments.start)
    technology = Technology(arguments.lef, units)
    gaining = {}
    for pin, net in moves.items():
        gaining.setdefault(net, []).append(pin)

    net_count = None
    with open(arguments.start) as handle:
        for line in handle:
            if line.startswith("NETS "):
                net_count = int(line.split()[1])
                break
    if net_count is None:
        raise TrialError(f"{arguments.start}: no NETS section")
    held_count = net_count - len(route)

    found = {}
    moved_from = {}
    old = {}
    entries = []
    held = 0
    with open(arguments.patched, "w") as patched, open(arguments.held, "w") as held_def:
        for section, text in sections(arguments.start, technology):
            if section == "SPECIALNETS header":
                patched.write(text)
                held_def.write(f"SPECIALNETS {int(text.split()[1]) + held_count} ;\n")
            elif section == "SPECIALNETS end":
                patched.write(text)
            elif section == "NETS header":
                patched.write(f"NETS {net_count + len(new)} ;\n")
            elif section == "NETS entry":
                entry = Entry(text, technology)
                if entry.name in new:
                    raise TrialError(f"net {entry.name} is in the start already")
                leaving = [pin for pin in entry.connections if pin in moves]
                for pin in leaving:
                    moved_from[pin] = entry.name
                if entry.name not in route:
                    if leaving:
                        raise TrialError(f"net {entry.name} loses {' '.join(leaving[0])} but is not routed again")
                    patched.write(text)
                    held_def.write(entry.special())
                    held += 1
                    continue
                found[entry.name] = entry
                old[entry.name] = {"lengths": entry.lengths(units), "layers": sorted(entry.layers(technology))}
                connections = [pin for pin in entry.connections if pin not in moves] + gaining.get(entry.name, [])
                if entry.name in gaining:
                    header = entry.header(connections)
                else:
                    match = WIRING_START.search(text)
                    header = entry.header(connections) if leaving else \
                        (text[:match.start()] if match else text).rstrip().rstrip(";").rstrip()
                patched.write(header + " ;\n")
                entries.append(header)
            elif section == "NETS end":
                missing = sorted(set(route) - set(found))
                if missing:
                    raise TrialError(f"nets to route are not in the start: {' '.join(missing)}")
                for net in new:
                    pins = gaining.get(net, [])
                    if len(pins) < 2:
                        raise TrialError(f"new net {net} joins {len(pins)} pin")
                    line = "    - " + net + " " + " ".join("( " + " ".join(pin) + " )" for pin in pins) + " + USE SIGNAL"
                    patched.write(line + " ;\n")
                    entries.append(line)
                patched.write(text)
                held_def.write("END SPECIALNETS\n")
                held_def.write(f"NETS {len(entries)} ;\n")
                held_def.write("".join(line + " ;\n" for line in entries))
                held_def.write(text)
            else:
                patched.write(text)
                held_def.write(text)
    if held != held_count:
        raise TrialError(f"{held} nets held, {held_count} expected")
    unplaced = [pin for pin in moves if pin not in moved_from and not pin[0].startswith("spare_")]
    if unplaced:
        raise TrialError(f"pins of logic cells that were on no net: {' '.join(' '.join(pin) for pin in unplaced)}")
    summary = {"held": held, "changed": sorted(route) + sorted(new), "old": old,
               "moves": [[*pin, moved_from.get(pin, ""), net] for pin, net in sorted(moves.items())]}
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"metal-def: {held} nets held as special wiring, {len(route)} routed again and {len(new)} new, "
          f"{len(moves)} pins moved, in {time.time() - start_time:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        hold(arguments)
    except (TrialError, OSError, ValueError, IndexError) as error:
        print(f"metal-def: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
