#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys
import time
import tomllib

from check_scan import CHAINS, read_netlist, trace

NAME = "check-ir-shift"
HALF = 128  # alternating bits, then as many random ones, in each period of a chain's input
PERIODS = 2  # periods in the window
POWER_MARGIN = 1.25  # the specification's IR limit holds at this multiple of the power
WINDOW_OPEN = re.compile(r"^IR_SHIFT window open ([\d.]+) ns$", re.M)
WINDOW_CLOSE = re.compile(r"^IR_SHIFT window close ([\d.]+) ns (\d+) cycles$", re.M)
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}  # ns per unit
CUT_OFF = re.compile(r"Cut off from the main part of net (\w+): (\d+) part\(s\) with (\d+) cell and (\d+) block pins")
POWER_ROW = r"^{}\s+\S+\s+\S+\s+\S+\s+(\S+)"


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=3600):
    """Runs a command line, keeps its output in log and returns (exit, output, seconds)."""
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, env=env, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command.split()[0]} did not finish: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, time.time() - start


def limit_from(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no IR limit in {path} ({error!r})")


def chain_input(chain, cycles):
    """One period repeated: HALF bits of 0101..., then HALF random bits of the chain's own."""
    draw = random.Random(1000 + chain)
    period = [cycle % 2 for cycle in range(HALF)] + [draw.randint(0, 1) for _ in range(HALF)]
    return [period[cycle % len(period)] for cycle in range(cycles)]


def vcd_header(path):
    """Time unit of the dump in ns, and its first time stamp."""
    unit, first, header = None, None, ""
    with open(path) as handle:
        for line in handle:
            if unit is None:
                header += line
                found = TIMESCALE.search(header)
                if found:
                    unit = int(found.group(1)) * UNITS[found.group(2)]
            if line.startswith("#"):
                first = int(line[1:])
                break
    return unit, first


def worst_drop(path, supply, rail):
    """Worst drop of a rail's voltage file in volts, with its place and the number of points."""
    worst, where, points = 0.0, "", 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points += 1
            if drop >= worst:
                instance = row["Instance"].replace("\\", "")
                worst, where = drop, f"{instance} ({float(row['X location']):.0f}, {float(row['Y location']):.0f})"
    return worst, where, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--db", required=True, help="layout database")
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--sim", default="", help="simulator command line of the scan bench with the dump bound in")
    parser.add_argument("--pnr", default="", help="layout tool command line, without the script")
    parser.add_argument("--scope", default="scan_tb/dut", help="the block's scope in the dump")
    parser.add_argument("--corners", default="typ slow", help="corners measured, each judged")
    parser.add_argument("--supply", action="append", default=[], help="CORNER=VOLTS, the supply of a corner")
    parser.add_argument("--limits", default="signoff/sepik_smg.limits.toml", help="limits file with ir_drop_pct")
    parser.add_argument("--limit", type=float, help="worst drop of a rail, % of its supply (default: the limits file)")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins given activity by the dump, %")
    args = parser.parse_args()

    work = args.work
    vcd = f"{work}/ir_shift.vcd"
    limit = args.limit if args.limit is not None else limit_from(args.limits)
    corners = args.corners.split()
    supplies = dict(item.split("=") for item in args.supply)
    for corner in corners:
        if corner not in supplies:
            fail(f"no supply voltage for the {corner} corner (--supply {corner}=VOLTS)")
    for path in (args.db, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not args.sim.strip() or not args.pnr.strip():
        fail("no simulator or layout tool command given")
    # Results of an earlier run must not stand in for this one.
    for name in os.listdir(work):
        if name.startswith("ir_shift") and not name.endswith(".f"):
            os.remove(f"{work}/{name}")
    started = time.time()

    # CHAINS
    try:
        drivers, aliases, flops = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist {args.netlist}: {error}")
    chains = {}
    for chain in range(CHAINS):
        found, problem = trace(chain, drivers, aliases)
        if problem:
            fail(problem)
        chains[chain] = (len(found[0]), found[1])
    longest = max(length for length, _ in chains.values())

    # PATTERN
    # The window opens on a period boundary once the longest chain is full,
    # so every flop passes exactly HALF alternating and HALF random bits per
    # period in it, wherever it sits on its chain.
    period = 2 * HALF
    open_edge = -(-longest // period) * period
    close_edge = open_edge + PERIODS * period
    cycles = close_edge + 2
    patterns = [chain_input(chain, cycles) for chain in range(CHAINS)]
    pattern_file = f"{work}/ir_shift_pattern.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # SIMULATION
    # Every chain must return its input after exactly its length, so the
    # dump holds a real shift and not a stuck or broken chain.
    status, text, sim_seconds = run(f"{args.sim} +pattern={pattern_file} +cycles={cycles} +ir_vcd={vcd} "
                                    f"+ir_open={open_edge} +ir_close={close_edge}", f"{work}/ir_shift_sim.log")
    seen = {int(cycle): bits[::-1] for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]{16})$", text, re.M)}
    if status != 0 or "SHIFT END" not in text or len(seen) != cycles - 1:
        fail(f"the shift did not run to its end on {args.netlist} (exit {status}), see {work}/ir_shift_sim.log")
    wrong = [chain for chain, (length, inverted) in chains.items()
             if any(seen[cycle][chain] != str(patterns[chain][cycle - length] ^ inverted)
                    for cycle in range(length, cycles))]
    if wrong:
        fail(f"chains {', '.join(map(str, wrong))} did not shift their pattern, see {work}/ir_shift_sim.log")
    opened, closed = WINDOW_OPEN.search(text), WINDOW_CLOSE.search(text)
    if not opened or not closed:
        fail(f"no shift window in the simulation, see {work}/ir_shift_sim.log")
    begin_ns, end_ns, window_cycles = float(opened.group(1)), float(closed.group(1)), int(closed.group(2))
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"no dump {vcd}")
    unit, first = vcd_header(vcd)
    if unit is None or first is None:
        fail(f"{vcd} has no time scale or no time stamp")
    begin, end = round(begin_ns / unit), round(end_ns / unit)
    if first != begin:
        fail(f"{vcd} starts at {first * unit:.3f} ns, not at the window's {begin_ns:.3f} ns")

    # POWER AND IR
    # The end stops one step short of the close, where $dumpoff sets every
    # signal to x.
    env = dict(os.environ, CHECK_DB=args.db, CHECK_DIR=work, IR_SHIFT_VCD=vcd, IR_SHIFT_SCOPE=args.scope,
               IR_SHIFT_BEGIN=str(begin), IR_SHIFT_END=str(end - 1), IR_SHIFT_CORNERS=" ".join(corners))
    for corner in corners:
        env[f"IR_SHIFT_{corner.upper()}_VOLTS"] = supplies[corner]
    log = f"{work}/ir_shift.log"
    status, text, pnr_seconds = run(f"{args.pnr} scripts/check_ir_shift.tcl", log, env=env)

    counts = {}
    annotation = f"{work}/ir_shift_annotation.txt"
    if os.path.isfile(annotation):
        for source, count in re.findall(r"^(\w+)\s+(\d+)\s*$", open(annotation).read(), re.M):
            counts[source] = int(count)
    if not re.search(r"^Annotated (\d+) pin activities", text, re.M) or not counts:
        fail(f"the layout tool read no activity from {vcd} (exit {status}), see {log}")
    share = 100.0 * counts.get("vcd", 0) / max(1, sum(counts.values()))

    figures = {}
    if os.path.isfile(f"{work}/ir_shift_figures.txt"):
        for line in open(f"{work}/ir_shift_figures.txt"):
            words = line.split()
            if len(words) >= 3 and words[0] in ("solved", "error"):
                figures[(words[1], words[2])] = words[0]
            if len(words) == 4 and words[0] == "sources":
                figures[("sources", words[1], words[2])] = int(words[3])
    cut_off = {rail: (int(parts), int(cells) + int(blocks)) for rail, parts, cells, blocks in CUT_OFF.findall(text)}

    power, problems, drops = {}, [], {}
    for corner in corners:
        path = f"{work}/ir_shift_power_{corner}.txt"
        report = open(path).read() if os.path.isfile(path) else ""
        total = re.search(POWER_ROW.format("Total"), report, re.M)
        macro = re.search(POWER_ROW.format("Macro"), report, re.M)
        if not total:
            fail(f"no power report at the {corner} corner, see {log}")
        power[corner] = (float(total.group(1)), float(macro.group(1)) if macro else 0.0)
        supply = float(supplies[corner])
        for rail in ("VDD", "VSS"):
            sources = figures.get(("sources", corner, rail), 0)
            if sources != 5:
                problems.append(f"{rail} at {corner}: {sources} feed points, not the five supply pins")
            outcome = figures.get((corner, rail))
            voltages = f"{work}/ir_shift_{corner}_{rail}.csv"
            if outcome == "error":
                parts, pins = cut_off.get(rail, (0, 0))
                why = f"not in one piece ({parts} parts cut off, with {pins:,} cell pins)" if parts else "no solution"
                problems.append(f"{rail} at {corner}: {why}")
                continue
            if outcome != "solved" or not os.path.isfile(voltages):
                problems.append(f"{rail} at {corner}: no voltage file")
                continue
            try:
                drop, where, points = worst_drop(voltages, supply, rail)
            except (KeyError, ValueError) as error:
                problems.append(f"{rail} at {corner}: unreadable voltage file ({error!r})")
                continue
            if points == 0:
                problems.append(f"{rail} at {corner}: empty voltage file")
                continue
            drops[(corner, rail)] = (100.0 * drop / supply, drop, where, points)

    # REPORT
    print(f"  shift window {begin_ns:.2f} to {end_ns:.2f} ns, {window_cycles} cycles of both clocks after "
          f"{open_edge} to fill chains of up to {longest} flops; {counts.get('vcd', 0):,} of "
          f"{sum(counts.values()):,} pins ({share:.1f}%) take their activity from the dump")
    for corner in corners:
        print(f"  {corner} ({supplies[corner]} V): power {power[corner][0]:.3f} W, macros {power[corner][1]:.3f} W")
        for rail in ("VDD", "VSS"):
            if (corner, rail) in drops:
                percent, drop, where, points = drops[(corner, rail)]
                print(f"    {rail} worst {1e3 * drop:.2f} mV {percent:.3f}% "
                      f"({POWER_MARGIN * percent:.3f}% at {POWER_MARGIN:g} x) over {points:,} pins, at {where}")
    if share < args.min_annotated:
        problems.append(f"the dump gave activity to {share:.1f}% of the pins, under {args.min_annotated:g}% "
                        f"(scope {args.scope})")
    for (corner, rail), (percent, *_rest) in sorted(drops.items()):
        if percent > limit:
            problems.append(f"{rail} at {corner} over the limit")

    def worst(rail, scale=1.0):
        values = [drops[(corner, rail)][0] for corner in corners if (corner, rail) in drops]
        return f"{scale * max(values):.3f}%" if len(values) == len(corners) else "n/a"

    by_corner = ", ".join(
        f"{corner} " + " ".join(f"{rail} " + (f"{drops[(corner, rail)][0]:.3f}%" if (corner, rail) in drops else "n/a")
                                for rail in ("VDD", "VSS"))
        for corner in corners)
    figures_text = (f"VDD {worst('VDD')} VSS {worst('VSS')} (limit {limit:g}%), at {POWER_MARGIN:g} x power "
                    f"VDD {worst('VDD', POWER_MARGIN)} VSS {worst('VSS', POWER_MARGIN)} "
                    f"(limit {POWER_MARGIN * limit:g}%); {by_corner}; "
                    f"shift power {', '.join(f'{power[c][0]:.3f} W {c}' for c in corners)} over {window_cycles} "
                    f"cycles, {share:.1f}% of pins from the dump; {time.time() - started:.0f} s "
                    f"(simulation {sim_seconds:.0f} s, power and IR {pnr_seconds:.0f} s)")
    if problems:
        # The same fault at several corners is told once.
        merged = {}
        for problem in problems:
            found = re.match(r"(\w+) at (\w+)(: .*| over the limit)$", problem)
            key = (found.group(1), found.group(3)) if found else (problem, "")
            merged.setdefault(key, []).append(found.group(2) if found else "")
        problems = [f"{rail} at {' and '.join(at)}{text}" if text else rail for (rail, text), at in merged.items()]
        print(f"{NAME}: FAIL {figures_text}; {'; '.join(problems)}")
        return 1
    print(f"{NAME}: PASS {figures_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
