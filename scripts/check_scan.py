#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
MARKER = "01110"  # absent from 0011 repeated, so only the exact chain length lines it up
TAIL = 64  # cycles shifted past the longest chain

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    drivers = {}  # net -> (instance, master, input net)
    flops = set()
    for master, name, pins in INSTANCE.findall(body):
        pins = dict(CONNECTION.findall(pins))
        if master.startswith("sg13g2_sdf"):
            flops.add(name)
            drivers[pins.get("Q")] = (name, master, pins.get("SCD"))
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            output = pins.get("X") or pins.get("Y")
            drivers[output] = (name, master, pins.get("A"))
        else:
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                    drivers[net] = (name, master, None)
    aliases = dict(ASSIGN.findall(body))
    return drivers, aliases, flops


def trace(chain, drivers, aliases):
    """Flops from scan_out back to scan_in, and whether the chain inverts."""
    port = f"scan_in[{chain}]"
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    names, inverted, seen = [], False, set()
    while net != port:
        if net in seen or net not in drivers:
            return None, f"scan_out[{chain}] does not lead back to {port} (stops at {net})"
        seen.add(net)
        name, master, source = drivers[net]
        if source is None:
            return None, f"scan_out[{chain}] passes {name} ({master}), which is no flop or buffer"
        if master.startswith("sg13g2_sdf"):
            names.append(name)
        elif master.startswith("sg13g2_inv"):
            inverted = not inverted
        net = aliases.get(source, source)
    return (names, inverted), None


def trace_all(drivers, aliases):
    chains = {}
    for chain in range(CHAINS):
        found, problem = trace(chain, drivers, aliases)
        if problem:
            fail(problem)
        chains[chain] = found
    return chains


def pattern_bits(chain, cycles):
    """0011 repeated, with the marker at a place of the chain's own."""
    bits = [int("0011"[cycle % 4]) for cycle in range(cycles)]
    start = 8 + 3 * chain
    bits[start:start + len(MARKER)] = [int(bit) for bit in MARKER]
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--sim", default="", help="simulator command line up to the plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--same-as", help="netlist whose chains must be these, flop for flop")
    parser.add_argument("--insert", help="with --same-as, a file naming the one change allowed: "
                        "a flop that shifts in between two neighbours, as 'FLOP AFTER BEFORE'")
    args = parser.parse_args()
    if args.insert:
        if not args.same_as:
            fail("--insert needs --same-as")
        try:
            words = [line.split() for line in open(args.insert) if line.split() and not line.startswith("#")]
        except OSError as error:
            fail(f"cannot read {args.insert}: {error}")
        if len(words) != 1 or len(words[0]) != 3:
            fail(f"{args.insert} must hold one line 'FLOP AFTER BEFORE'")
        args.insert = words[0]

    try:
        drivers, aliases, flops = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist {args.netlist}: {error}")
    if not flops:
        fail(f"no scan flops in {args.netlist}")

    # CHAINS FROM THE NETLIST
    # Spare flops (spare_*) stay off every chain until a fix uses them.
    chains = trace_all(drivers, aliases)
    on_chains = {name for names, _ in chains.values() for name in names}
    inserted = plain(args.insert[0]) if args.insert else None
    spares = {name for name in flops if plain(name).startswith("spare_") and plain(name) != inserted}
    if on_chains & spares:
        fail(f"spare flops on a chain: {', '.join(sorted(on_chains & spares)[:5])}")
    stitched = len(on_chains)
    if stitched != len(flops - spares):
        fail(f"{len(flops - spares) - stitched} of {len(flops - spares)} scan flops are on no chain")
    if args.same_as:
        try:
            other_drivers, other_aliases, _ = read_netlist(args.same_as)
        except (OSError, ValueError) as error:
            fail(f"cannot read the netlist {args.same_as}: {error}")
        before = trace_all(other_drivers, other_aliases)
        changed = [chain for chain in range(CHAINS) if before[chain][0] != chains[chain][0]]
        if args.insert:
            # Chains run from scan_out back to scan_in here, so BEFORE comes
            # first, then the inserted flop, then AFTER.
            flop, after, before_flop = (plain(name) for name in args.insert)
            if len(changed) != 1:
                fail(f"{len(changed)} chains differ from those of {args.same_as} ({changed}), and only the insertion of {flop} is allowed")
            chain = changed[0]
            old = [plain(name) for name in before[chain][0]]
            new = [plain(name) for name in chains[chain][0]]
            expected = None
            for index in range(len(old) - 1):
                if old[index] == before_flop and old[index + 1] == after:
                    expected = old[:index + 1] + [flop] + old[index + 1:]
            if expected is None:
                fail(f"{after} and {before_flop} are not neighbours on chain {chain} of {args.same_as}")
            if new != expected:
                fail(f"chain {chain} is not that of {args.same_as} with {flop} between {after} and {before_flop}")
            print(f"chains equal to those of {args.same_as}, flop for flop, but for {flop} between {after} and {before_flop} on chain {chain}")
        else:
            if changed:
                fail(f"chains {changed} differ from those of {args.same_as}")
            print(f"chains equal to those of {args.same_as}, flop for flop")
    chains = {chain: (len(names), inverted) for chain, (names, inverted) in chains.items()}

    # SHIFT
    if not args.sim.strip():
        fail("no simulator command given")
    cycles = max(length for length, _ in chains.values()) + TAIL
    patterns = [pattern_bits(chain, cycles) for chain in range(CHAINS)]
    pattern_file = f"{args.work}/scan_pattern.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    command = shlex.split(args.sim) + [f"+pattern={pattern_file}", f"+cycles={cycles}"]
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(f"{args.work}/scan_sim.log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    seen = {}
    for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]{16})$", run.stdout, re.M):
        seen[int(cycle)] = bits[::-1]  # chain 0 first
    if run.returncode != 0 or "SHIFT END" not in run.stdout or len(seen) != cycles - 1:
        fail(f"the simulation did not run to its end (exit {run.returncode}), see {args.work}/scan_sim.log")

    # COMPARE
    # After n rising edges a chain of L flops shows the bit shifted in at edge n - L + 1.
    failures = 0
    for chain in range(CHAINS):
        length, inverted = chains[chain]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle][chain] != str(patterns[chain][cycle - length] ^ inverted)]
        result = "PASS" if not wrong else f"FAIL, {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}"
        failures += bool(wrong)
        print(f"chain {chain:2d}: {length:5d} flops{' inverting' if inverted else ''}, {result}")
    lengths = [length for length, _ in chains.values()]
    spare_text = f", {len(spares)} spare flops off the chains" if spares else ""
    figure = (f"{CHAINS} chains, {stitched} flops{spare_text}, lengths {min(lengths)} to {max(lengths)}, "
              f"{cycles - 1} shift cycles in {time.time() - start:.0f} s")
    if failures:
        fail(f"{failures} of {CHAINS} chains wrong; {figure}")
    print(f"check-scan: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
