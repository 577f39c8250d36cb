#!/usr/bin/env python3
"""Functional patch of a routed design from the synthesis of its new RTL.

Registers keep their names from synthesis through layout. The netlist of the
layout database and the new synthesized netlist are simulated on the same
random patterns, drawn from the names of registers, ports and macro outputs,
and a register is changed when one of its input pins takes other values. The
patch holds the new netlist's gates behind the changed and the added
registers, down to nets whose values a net of the database also has.
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s*(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)

BUFFERS = re.compile(r"^(sg13g2_buf_\d+|sg13g2_dlygate\w+|assign)$")
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbpq?_\d+|sg13g2_dl(?!ygate)\w+|sg13g2_s?lgcp_\d+|RM_\w+)$")
CELL = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r'\s*function\s*:\s*"([^"]*)"')


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def constant(net):
    match = re.fullmatch(r"\d*'b([01])", net)
    return match.group(1) if match else None


def read_liberty(path, directions, functions):
    """Pin directions of every cell, and output functions as Python expressions."""
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = PIN.match(line)
            if match and cell:
                pin = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = FUNCTION.match(line)
            if match and cell and pin:
                text = match.group(1).strip()
                if text not in ("0", "1"):
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = text


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}            # name -> (master, {pin: [nets]})
        self.driver = {}           # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.ports = {}            # bit name -> direction
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                target, source = [clean(part) for part in statement[len("assign"):].split("=")]
                self.cells[f"assign {target}"] = ("assign", {"A": [source], "X": [target]})
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"eco_cones: FAIL, unparsed statement in {path}: {statement[:80]}")
            master, name = clean(match.group(1)), clean(match.group(2))
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3) + ","):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [clean(part) for part in net.strip("{} \n").split(",")]
                else:
                    pins[pin] = [clean(net)]
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                output = self.direction(master, pin) == "output"
                for net in nets:
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "X" else "input"
        try:
            return self.directions[master][pin]
        except KeyError:
            raise SystemExit(f"eco_cones: FAIL, no direction for {master}/{pin} in the Liberty files")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, nets) for pin, nets in sorted(pins.items()) if self.direction(master, pin) != "output"]

    def registers(self):
        return [name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) and not master.startswith("RM_")]


class Signatures:
    """Each net's values under random patterns drawn from the leaves' names."""

    def __init__(self, netlist, functions, words):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.memo = {}
        self.zeros = np.zeros(words, np.uint64)
        self.ones = ~self.zeros

    def pattern(self, key):
        seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
        return np.random.default_rng(seed).integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)

    def leaf(self, net):
        value = constant(net)
        if value is not None:
            return self.ones if value == "1" else self.zeros
        if net not in self.netlist.driver:
            if net in self.netlist.ports:
                return self.pattern(f"port:{net}")
            return self.zeros
        cell, pin = self.netlist.driver[net]
        if self.netlist.sequential(cell):
            nets = self.netlist.cells[cell][1][pin]
            bit = len(nets) - 1 - nets.index(net)
            return self.pattern(f"output:{cell}/{pin}[{bit}]")
        return None

    def of(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(cell)
            if not expanded:
                stack.append((current, True))
                stack.extend((nets[0], False) for _, nets in inputs if nets[0] not in self.memo)
                continue
            master = self.netlist.cells[cell][0]
            function = "A" if master == "assign" else self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: FAIL, no function for {master}/{pin}")
            if function in ("0", "1"):
                self.memo[current] = self.ones if function == "1" else self.zeros
            else:
                self.memo[current] = eval(function, {}, {input_pin: self.memo[nets[0]] for input_pin, nets in inputs})
        return self.memo[net]

    def key(self, net):
        return self.of(net).tobytes()


def informative(values, least):
    ones = int(np.unpackbits(values.view(np.uint8)).sum())
    return least <= ones <= 64 * len(values) - least


def register_pins(netlist, signatures, name, pins):
    inputs = dict(netlist.inputs(name))
    return {pin: [signatures.key(net) for net in inputs[pin]] if pin in inputs else None for pin in pins}


def family(master):
    """A cell's function: scan twins and drive strengths aside"""
    return re.sub(r"_\d+$", "", master.replace("sg13g2_sdf", "sg13g2_df"))


def tcl_word(text):
    text = str(text)
    if re.search(r"[{}\\\s]", text) and not text.startswith("{"):
        raise SystemExit(f"eco_cones: FAIL, a name that Tcl lists can't hold: {text}")
    return "{" + text + "}" if not text.startswith("{") else text


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def connection_list(pins):
    """pin kind value: new NET, net NET, output {INSTANCE PIN}, const 0|1, like NET (of eco_peers)"""
    words = []
    for pin, reference in sorted(pins.items()):
        (kind, value), = reference.items()
        if isinstance(value, list):
            value = tcl_list(value)
        words += [pin, kind, value]
    return tcl_list(words)


def check(old, new, old_values, new_values):
    """Every register of the new netlist, in the layout with the same values on its pins"""
    missing = sorted(set(new.registers()) - set(old.registers()))
    differ = []
    for name in sorted(set(new.registers()) & set(old.registers())):
        pins = [pin for pin, _ in new.inputs(name)]
        if register_pins(new, new_values, name, pins) != register_pins(old, old_values, name, pins):
            differ.append(name)
    for name in missing[:10] + differ[:10]:
        print(f"  {'missing' if name in missing else 'differs'} {name}")
    if missing or differ:
        print(f"eco_cones check: FAIL, {len(missing)} registers missing and {len(differ)} with other input values")
        return 1
    print(f"eco_cones check: PASS, {len(new.registers())} registers with the same input values on "
          f"{64 * old_values.words} patterns")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the layout database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell and macro Liberty files")
    parser.add_argument("--words", type=int, default=1024, help="random patterns, 64 a word")
    parser.add_argument("--min-ones", type=int, default=64,
                        help="fewest ones and zeros a net's values need before it is matched by them")
    parser.add_argument("--out", help="the patch as Tcl lists")
    parser.add_argument("--check", action="store_true",
                        help="compare the registers of a patched layout's netlist (--old) with --new, and write no patch")
    args = parser.parse_args()

    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for liberty in args.liberty:
        read_liberty(liberty, directions, functions)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_values = Signatures(old, functions, args.words)
    new_values = Signatures(new, functions, args.words)

    if args.check:
        return check(old, new, old_values, new_values)

    # CHANGED REGISTERS
    old_registers = set(old.registers())
    added = sorted(set(new.registers()) - old_registers)
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        raise SystemExit(f"eco_cones: FAIL, registers removed by the patch are not handled: {removed[:5]}")
    changed = []
    for name in sorted(set(new.registers()) & old_registers):
        pins = [pin for pin, _ in new.inputs(name)]
        if family(old.cells[name][0]) != family(new.cells[name][0]) or \
                register_pins(new, new_values, name, pins) != register_pins(old, old_values, name, pins):
            changed.append(name)

    # NETS THE DATABASE ALREADY HAS
    # A net driven by logic is preferred to a buffer's or a delay cell's, whose
    # loads the layout's repairs may move. A net that the patterns leave
    # (nearly) constant, such as the top carry of a counter, tells nothing
    # about its function and is never matched.
    known = {}
    for net in old.driver:
        if not informative(old_values.of(net), args.min_ones):
            continue
        cell, _ = old.driver[net]
        buffered = bool(BUFFERS.match(old.cells[cell][0]))
        key = old_values.key(net)
        if key not in known or (known[key][1] and not buffered):
            known[key] = (net, buffered)

    # PATCH CONES
    copied = {}
    new_nets = set()

    def reference(net):
        value = constant(net)
        if value is not None:
            return {"const": int(value)}
        if net not in new.driver:
            if net in new.ports:
                return {"net": net}
            raise SystemExit(f"eco_cones: FAIL, undriven net {net} in the new netlist")
        cell, pin = new.driver[net]
        if cell in added:
            return {"new": net}
        if BUFFERS.match(new.cells[cell][0]):
            # buffering is left to the layout's repair
            return reference(new.inputs(cell)[0][1][0])
        if new.sequential(cell):
            if len(new.cells[cell][1][pin]) == 1:
                return {"output": [cell, pin]}
            return {"net": net}
        key = new_values.key(net)
        if key in known and informative(new_values.of(net), args.min_ones):
            return {"net": known[key][0]}
        copy_cell(cell)
        return {"new": net}

    def copy_cell(cell):
        if cell in copied:
            return
        copied[cell] = None
        master, pins = new.cells[cell]
        connections = {}
        for pin, nets in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections[pin] = {"new": nets[0]}
                new_nets.add(nets[0])
        for pin, nets in sorted(pins.items()):
            if new.direction(master, pin) != "output":
                connections[pin] = reference(nets[0])
        copied[cell] = {"master": master, "pins": connections}

    sys.setrecursionlimit(100000)
    flops = set(name for name in old.registers() if re.match(r"sg13g2_s?dfrbp", old.cells[name][0]))
    peers = {}
    registers = {}
    for name in changed + added:
        master, pins = new.cells[name]
        connections = {}
        if name in changed:
            # only the pins whose values changed are connected anew
            before = register_pins(old, old_values, name, list(pins))
            after = register_pins(new, new_values, name, list(pins))
            pins = {pin: nets for pin, nets in pins.items() if pin in after and after[pin] != before[pin]}
        for pin, nets in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections[pin] = {"new": nets[0]}
                new_nets.add(nets[0])
            elif pin in ("CLK", "RESET_B") and name in added:
                # The layout has buffered clock and reset, so an added
                # register takes them from existing registers on the same net.
                if nets[0] not in peers:
                    peers[nets[0]] = sorted(load for load, load_pin in new.loads[nets[0]]
                                            if load_pin == pin and load not in added and load in flops)
                if not peers[nets[0]]:
                    raise SystemExit(f"eco_cones: FAIL, no existing register shares {pin} with {name}")
                connections[pin] = {"like": nets[0]}
            else:
                connections[pin] = reference(nets[0])
        registers[name] = {"master": master, "added": name in added, "pins": connections}

    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco_cones.py from the two synthesized netlists; do not edit.\n")
        out.write(f"set eco_changed {tcl_list(changed)}\n")
        out.write(f"set eco_added {tcl_list(added)}\n")
        out.write(f"set eco_nets {tcl_list(sorted(new_nets))}\n")
        out.write("set eco_cells {\n")
        for name, cell in sorted(copied.items()):
            out.write(f"  {tcl_list([name, cell['master'], connection_list(cell['pins'])])}\n")
        out.write("}\nset eco_registers {\n")
        for name, register in registers.items():
            out.write(f"  {tcl_list([name, register['master'], connection_list(register['pins'])])}\n")
        out.write("}\n")
        for net, names in sorted(peers.items()):
            out.write(f"set eco_peers({net}) {tcl_list(names)}\n")
    print(f"eco_cones: {len(changed)} changed and {len(added)} added registers, "
          f"{len(copied)} gates and {len(new_nets)} nets to copy")
    for name in changed + added:
        print(f"  {'added' if name in added else 'changed'} {name}")


if __name__ == "__main__":
    sys.exit(main())
