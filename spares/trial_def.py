#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from collections import defaultdict

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


class TrialError(Exception):
    pass


# TECHNOLOGY
class Technology:
    """Routing layer widths and the routing layers of each via, from the LEF
    and the DEF's own VIAS and NONDEFAULTRULES sections."""

    def __init__(self, lef_path, units):
        self.units = units
        self.width = {}
        self.via_layers = {}
        self.rule_width = defaultdict(dict)
        layer = None
        routing = False
        via = None
        with open(lef_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and via is None and len(words) == 2:
                    layer, routing = words[1], False
                elif layer and keyword == "TYPE":
                    routing = words[1].rstrip(";").upper() == "ROUTING"
                elif layer and routing and keyword == "WIDTH" and words[-1] == ";" and len(words) == 3:
                    self.width.setdefault(layer, round(float(words[1]) * units))
                elif layer and keyword == "END" and words[1:] == [layer]:
                    layer = None
                elif keyword == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.via_layers[via] = []
                elif via and keyword == "LAYER":
                    self.via_layers[via].append(words[1].rstrip(";"))
                elif via and keyword == "END" and words[1:] == [via]:
                    via = None
        if not self.width:
            raise TrialError(f"no routing layer width in {lef_path}")
        for via_name, layers in self.via_layers.items():
            self.via_layers[via_name] = [name for name in layers if name in self.width]

    def read_def_vias(self, line):
        words = line.split()
        if words[:1] != ["-"]:
            return
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = [words[index + 1], words[index + 3]]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        self.via_layers[words[1]] = [name for name in dict.fromkeys(layers) if name in self.width]

    def read_rule(self, line, rule):
        words = line.split()
        if len(words) == 2 and words[0] == "-":
            return words[1]
        if rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            self.rule_width[rule][words[2]] = int(words[words.index("WIDTH") + 1])
        return rule


# NET ENTRIES
class Entry:
    """One NETS entry: name, connections, other attributes and the wiring
    as segments, vias and rectangles in DEF units."""

    def __init__(self, text, technology):
        self.text = text
        words = text.split()
        if words[0] != "-" or words[-1] != ";":
            raise TrialError(f"net entry not understood: {text[:120]}")
        self.name = words[1]
        self.connections = []
        self.attributes = []
        self.rule = None
        self.wiring = []
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            self.connections.append(tuple(words[index + 1:end]))
            index = end + 1
        while words[index] == "+":
            key = words[index + 1]
            if key in WIRING:
                end = index + 2
                while words[end] not in ("+", ";"):
                    end += 1
                self.wiring.append(words[index + 2:end])
                index = end
            elif key in ("USE", "NONDEFAULTRULE"):
                self.attributes.append(("+", key, words[index + 2]))
                if key == "NONDEFAULTRULE":
                    self.rule = words[index + 2]
                index += 3
            else:
                raise TrialError(f"net {self.name}: attribute + {key} not handled")
        if index != len(words) - 1:
            raise TrialError(f"net {self.name}: text after the wiring: {' '.join(words[index:index + 8])}")
        self.segments, self.vias, self.rects = [], [], []
        for block in self.wiring:
            self.read_wiring(block, technology)

    def header(self, connections=None, special=False):
        parts = ["    -", self.name]
        for connection in self.connections if connections is None else connections:
            parts.append("( " + " ".join(connection) + " )")
        for attribute in self.attributes:
            if not special or attribute[1] == "USE":
                parts.append(" ".join(attribute))
        return " ".join(parts)

    def read_wiring(self, words, technology):
        statements = []
        for word in words:
            if word == "NEW" or not statements:
                statements.append([])
            if word != "NEW":
                statements[-1].append(word)
        for statement in statements:
            self.read_statement(statement, technology)

    def read_statement(self, words, technology):
        layer = words[0]
        if layer not in technology.width:
            raise TrialError(f"net {self.name}: {layer} is no routing layer")
        taper = False
        index = 1
        if words[index] == "TAPER":
            taper = True
            index += 1
        elif words[index] == "TAPERRULE":
            raise TrialError(f"net {self.name}: TAPERRULE not handled")
        if words[index] == "STYLE":
            raise TrialError(f"net {self.name}: STYLE not handled")

        def width_of(name):
            if self.rule and not taper and name in technology.rule_width.get(self.rule, {}):
                return technology.rule_width[self.rule][name]
            return technology.width[name]

        point = None
        extension = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                given = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    self.segments.append((layer, width_of(layer), point, extension, (x, y), given))
                point, extension = (x, y), given
                index = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                extension = None
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                self.rects.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            else:
                if word not in technology.via_layers:
                    raise TrialError(f"net {self.name}: via {word} is not defined")
                orient = None
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                self.vias.append((layer, point, word, orient))
                others = [name for name in technology.via_layers[word] if name != layer]
                if len(others) != 1:
                    raise TrialError(f"net {self.name}: via {word} does not join {layer} to one other layer")
                layer = others[0]
                extension = None
                index += 2 if orient else 1

    # A regular wire reaches half its width past each end unless the point
    # gives its own extension. Special wires end flush, so each segment
    # carries its extension at both points. A special net has no rule, and
    # the widths that its rule gave are written out.
    def special(self):
        lines = [self.header(special=True)]
        paths = []
        rects = list(self.rects)
        for layer, width, start, start_extension, end, end_extension in self.segments:
            if width % 2:
                raise TrialError(f"net {self.name}: odd width {width} on {layer}")
            start_extension = width // 2 if start_extension is None else start_extension
            end_extension = width // 2 if end_extension is None else end_extension
            if start == end:
                half = width // 2
                if start_extension != half or end_extension != half:
                    raise TrialError(f"net {self.name}: point wire with its own extension at {start}")
                rects.append((layer, start[0] - half, start[1] - half, start[0] + half, start[1] + half))
                continue
            paths.append(f"{layer} {width} ( {start[0]} {start[1]} {start_extension} ) "
                         f"( {end[0]} {end[1]} {end_extension} )")
        for layer, point, via, orient in self.vias:
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}" + (f" {orient}" if orient else ""))
        for index, path in enumerate(paths):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        # A special rectangle must have one even side. One with both sides odd
        # is written as two that overlap, each a unit narrower.
        for layer, x1, y1, x2, y2 in rects:
            x1, x2, y1, y2 = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
            pieces = [(x1, x2)]
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                pieces = [(x1, x2 - 1), (x1 + 1, x2)]
            for left, right in pieces:
                lines.append(f"      + RECT {layer} ( {left} {y1} ) ( {right} {y2} )")
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"

    def lengths(self, units):
        total = defaultdict(float)
        for layer, _, start, _, end, _ in self.segments:
            total[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        return dict(total)

    def layers(self, technology):
        names = {segment[0] for segment in self.segments} | {rect[0] for rect in self.rects}
        for _, _, via, _ in self.vias:
            names.update(technology.via_layers[via])
        return names


# DEF STREAM
def read_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise TrialError(f"{path}: no UNITS line")


def sections(path, technology):
    """Yields (section, line) for every line, and (section, Entry text) for
    each whole NETS entry; reads the vias and rules on the way."""
    section = None
    entry = []
    rule = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                yield section, line
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
                yield section + " header", line
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                yield section + " end", line
                section = None
                continue
            if section == "VIAS":
                technology.read_def_vias(line)
            elif section == "NONDEFAULTRULES":
                rule = technology.read_rule(line, rule)
            elif section == "NETS":
                entry.append(line)
                if words[-1] == ";":
                    yield "NETS entry", "".join(entry)
                    entry = []
                continue
            yield section, line
    if entry:
        raise TrialError(f"{path}: NETS entry not closed")


def read_change(path):
    change = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                change[words[0]] = words[1:]
    for key in ("net", "driver", "load", "first", "second", "ties", "inner", "outer"):
        if key not in change:
            raise TrialError(f"{path}: no '{key}' line")
    return change


# HOLD
# The patched DEF is the start with the new connections and the changed nets
# unrouted. The held DEF is the same with every other net made special, with
# its shapes, for the scratch session's router to leave alone.
def hold(arguments):
    start_time = time.time()
    change = read_change(arguments.change)
    net = change["net"][0]
    load = tuple(change["load"])
    first, first_tie = change["first"]
    second, second_tie = change["second"]
    inner, outer = change["inner"][0], change["outer"][0]
    units = read_units(arguments.start)
    technology = Technology(arguments.lef, units)

    dropped = defaultdict(list)
    dropped[first_tie].append((first, "A"))
    dropped[second_tie].append((second, "A"))
    if not set(dropped) <= set(change["ties"]):
        raise TrialError("the inverters' tie nets are not among the group's tie nets")
    changed = {net: None, **{name: None for name in change["ties"]}}
    net_count = None
    with open(arguments.start) as handle:
        for line in handle:
            if line.startswith("NETS "):
                net_count = int(line.split()[1])
                break
    if net_count is None:
        raise TrialError(f"{arguments.start}: no NETS section")
    held_count = net_count - len(changed)

    used_outputs = []
    new_entries = []
    old = {}
    held = 0
    with open(arguments.patched, "w") as patched, open(arguments.held, "w") as held_def:
        for section, text in sections(arguments.start, technology):
            if section == "SPECIALNETS header":
                count = int(text.split()[1])
                patched.write(text)
                held_def.write(f"SPECIALNETS {count + held_count} ;\n")
            elif section == "SPECIALNETS end":
                patched.write(text)
            elif section == "NETS header":
                patched.write(f"NETS {net_count + 2} ;\n")
            elif section == "NETS entry":
                entry = Entry(text, technology)
                if (first, "Y") in entry.connections or (second, "Y") in entry.connections:
                    used_outputs.append(entry.name)
                if entry.name in (inner, outer):
                    raise TrialError(f"net {entry.name} is in the start already")
                if entry.name in changed:
                    changed[entry.name] = entry
                    old[entry.name] = {"lengths": entry.lengths(units), "layers": sorted(entry.layers(technology))}
                    if entry.name == net:
                        if tuple(change["driver"]) not in entry.connections or load not in entry.connections:
                            raise TrialError(f"net {net} does not join {' '.join(change['driver'])} to {' '.join(load)}")
                        header = entry.header([pin if pin != load else (first, "A") for pin in entry.connections])
                    elif entry.name in dropped:
                        pins = dropped[entry.name]
                        for pin in pins:
                            if pin not in entry.connections:
                                raise TrialError(f"{' '.join(pin)} is not on tie net {entry.name}")
                        header = entry.header([pin for pin in entry.connections if pin not in pins])
                    else:
                        match = WIRING_START.search(text)
                        header = (text[:match.start()] if match else text).rstrip().rstrip(";").rstrip()
                    patched.write(header + " ;\n")
                    new_entries.append(header)
                    continue
                patched.write(text)
                held_def.write(entry.special())
                held += 1
            elif section == "NETS end":
                if None in changed.values():
                    missing = [name for name, entry in changed.items() if entry is None]
                    raise TrialError(f"nets not in the start: {' '.join(missing)}")
                if used_outputs:
                    raise TrialError(f"spare outputs are in use already on {' '.join(used_outputs)}")
                added = [f"    - {inner} ( {first} Y ) ( {second} A ) + USE SIGNAL",
                         f"    - {outer} ( {second} Y ) ( {' '.join(load)} ) + USE SIGNAL"]
                patched.write("".join(line + " ;\n" for line in added))
                patched.write(text)
                new_entries += added
                held_def.write("END SPECIALNETS\n")
                held_def.write(f"NETS {len(new_entries)} ;\n")
                held_def.write("".join(line + " ;\n" for line in new_entries))
                held_def.write(text)
            else:
                patched.write(text)
                held_def.write(text)
    if held != held_count:
        raise TrialError(f"{held} nets held, {held_count} expected")
    summary = {"net": net, "held": held, "changed": sorted(changed) + [inner, outer], "old": old}
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"trial: {held} nets held as special wiring, {len(changed) + 2} to route: {' '.join(summary['changed'])}")
    print(f"trial: patched and held DEF written in {time.time() - start_time:.0f} s")


# SPLICE
# The changed nets' wiring from the scratch session goes into the patched
# DEF; every other line stays as it is.
def splice(arguments):
    start_time = time.time()
    with open(arguments.summary) as handle:
        summary = json.load(handle)
    changed = summary["changed"]
    units = read_units(arguments.patched)
    technology = Technology(arguments.lef, units)

    routed = {}
    regular = []
    routed_technology = Technology(arguments.lef, units)
    for section, text in sections(arguments.routed, routed_technology):
        if section == "NETS entry":
            entry = Entry(text, routed_technology)
            regular.append(entry.name)
            if entry.name in changed:
                routed[entry.name] = entry
    others = sorted(set(regular) - set(changed))
    if others:
        raise TrialError(f"the scratch session holds {len(others)} regular nets that were not to be routed, "
                         f"such as {' '.join(others[:5])}")
    for name in changed:
        if name not in routed:
            raise TrialError(f"net {name} is not in the scratch session's DEF")

    spliced = []
    with open(arguments.out, "w") as out:
        for section, text in sections(arguments.patched, technology):
            if section != "NETS entry" or text.split(None, 2)[1] not in routed:
                out.write(text)
                continue
            entry = Entry(text, technology)
            if entry.wiring:
                raise TrialError(f"net {entry.name} is routed in the patched DEF already")
            new = routed[entry.name]
            unknown = {via for _, _, via, _ in new.vias if via not in technology.via_layers}
            if unknown:
                raise TrialError(f"net {entry.name} uses vias that the patched DEF does not define: {' '.join(unknown)}")
            if sorted(new.connections) != sorted(entry.connections):
                raise TrialError(f"net {entry.name} has other connections in the scratch session's DEF")
            match = WIRING_START.search(new.text)
            if match is None:
                if len(entry.connections) > 1:
                    raise TrialError(f"net {entry.name} was not routed")
                out.write(text)
                continue
            wiring = new.text[match.start():].rstrip().rstrip(";").rstrip()
            out.write(text.rstrip().rstrip(";").rstrip() + "\n      " + wiring + " ;\n")
            spliced.append(entry.name)

    # FIGURES
    lines = [f"held nets {summary['held']}", f"nets routed {len(changed)} ({' '.join(changed)})"]
    added = 0.0
    layers = set()
    for name in changed:
        before = summary["old"].get(name, {}).get("lengths", {})
        after = routed[name].lengths(units)
        layers.update(summary["old"].get(name, {}).get("layers", []))
        layers.update(routed[name].layers(technology))
        added += sum(after.values()) - sum(before.values())
        vias = defaultdict(int)
        for _, _, via, _ in routed[name].vias:
            vias[via] += 1
        text = " ".join(f"{layer} {after.get(layer, 0.0):.2f}" for layer in sorted(set(before) | set(after)))
        was = " ".join(f"{layer} {before.get(layer, 0.0):.2f}" for layer in sorted(before)) or "none"
        lines.append(f"{name}: wire {sum(after.values()):.2f} um ({text}), was {sum(before.values()):.2f} um ({was}), "
                     f"vias {sum(vias.values())} ({' '.join(f'{via} {count}' for via, count in sorted(vias.items()))})")
    lines.append(f"wire added {added:.2f} um")
    lines.append(f"layers touched {' '.join(sorted(layers))}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"trial: {line}")
    print(f"trial: {len(spliced)} nets spliced in {time.time() - start_time:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    held = actions.add_parser("hold")
    held.add_argument("--start", required=True)
    held.add_argument("--lef", required=True)
    held.add_argument("--change", required=True)
    held.add_argument("--patched", required=True)
    held.add_argument("--held", required=True)
    held.add_argument("--summary", required=True)
    joined = actions.add_parser("splice")
    joined.add_argument("--patched", required=True)
    joined.add_argument("--routed", required=True)
    joined.add_argument("--lef", required=True)
    joined.add_argument("--summary", required=True)
    joined.add_argument("--out", required=True)
    joined.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        hold(arguments) if arguments.action == "hold" else splice(arguments)
    except (TrialError, OSError, ValueError, IndexError) as error:
        print(f"trial: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
