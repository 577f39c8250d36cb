#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time

NAME = "check-ir-bist"
WINDOW_OPEN = re.compile(r"^IR_BIST window open ([\d.]+) ns$", re.M)
WINDOW_CLOSE = re.compile(r"^IR_BIST window close ([\d.]+) ns (\d+) cycles$", re.M)
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}  # ns per unit
CUT_OFF = re.compile(r"Cut off from the main part of net (\w+): (\d+) part\(s\) with (\d+) cell and (\d+) block pins")


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=3600):
    """Runs a command line, keeps its output in log and returns (exit, stdout, seconds)."""
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, env=env, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command.split()[0]} did not finish: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, time.time() - start


def vcd_header(path):
    """Time unit of the dump in ns, and its first time stamp."""
    unit, first = None, None
    with open(path) as handle:
        header = ""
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
    """Worst drop of a rail's voltage file in volts, with its instance and the number of points."""
    worst, where, points = 0.0, "", 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points += 1
            if drop >= worst:
                worst, where = drop, f"{row['Instance'].replace(chr(92), '')} ({float(row['X location']):.0f}, {float(row['Y location']):.0f})"
    return worst, where, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--db", required=True, help="layout database")
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--sim", default="", help="simulator command line of the bench with the dump bound in")
    parser.add_argument("--pnr", default="", help="layout tool command line, without the script")
    parser.add_argument("--scope", default="smg_tb/dut", help="the block's scope in the dump")
    parser.add_argument("--corners", default="typ slow", help="corners measured, each judged")
    parser.add_argument("--supply", action="append", default=[], help="CORNER=VOLTS, the supply of a corner")
    parser.add_argument("--limit", type=float, default=1.6, help="worst drop of a rail, % of its supply")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins given activity by the dump, %")
    args = parser.parse_args()

    work = args.work
    vcd = f"{work}/ir_bist.vcd"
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
        if name.startswith("ir_bist") and not name.endswith(".f"):
            os.remove(f"{work}/{name}")
    started = time.time()

    # SIMULATION
    # BIST must pass on the netlist, and the dump must hold the window.
    period = json.load(open("design.json"))["clocks"][0]["period_ns"]
    status, text, sim_seconds = run(f"{args.sim} +test=bist +period_ns={period} +ir_vcd={vcd}",
                                    f"{work}/ir_bist_sim.log")
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0 or "BENCH PASS" not in lines:
        fail(f"test=bist did not pass on {args.netlist} (exit {status}), see {work}/ir_bist_sim.log")
    opened, closed = WINDOW_OPEN.search(text), WINDOW_CLOSE.search(text)
    if not opened or not closed:
        fail(f"no BIST window in the simulation (the engine never left or never came back to IDLE), see {work}/ir_bist_sim.log")
    begin_ns, end_ns, cycles = float(opened.group(1)), float(closed.group(1)), int(closed.group(2))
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
    env = dict(os.environ, CHECK_DB=args.db, CHECK_DIR=work, IR_BIST_VCD=vcd, IR_BIST_SCOPE=args.scope,
               IR_BIST_BEGIN=str(begin), IR_BIST_END=str(end - 1), IR_BIST_CORNERS=" ".join(corners))
    for corner in corners:
        env[f"IR_BIST_{corner.upper()}_VOLTS"] = supplies[corner]
    log = f"{work}/ir_bist.log"
    status, text, pnr_seconds = run(f"{args.pnr} scripts/check_ir_bist.tcl", log, env=env)

    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    counts = {}
    if os.path.isfile(f"{work}/ir_bist_annotation.txt"):
        for source, count in re.findall(r"^(\w+)\s+(\d+)\s*$", open(f"{work}/ir_bist_annotation.txt").read(), re.M):
            counts[source] = int(count)
    if not annotated or not counts:
        fail(f"the layout tool read no activity from {vcd} (exit {status}), see {log}")
    share = 100.0 * counts.get("vcd", 0) / max(1, sum(counts.values()))

    figures = {}
    if os.path.isfile(f"{work}/ir_bist_figures.txt"):
        for line in open(f"{work}/ir_bist_figures.txt"):
            words = line.split()
            if len(words) >= 3 and words[0] in ("solved", "error"):
                figures[(words[1], words[2])] = words[0]
            if len(words) == 4 and words[0] == "sources":
                figures[("sources", words[1], words[2])] = int(words[3])
    cut_off = {rail: (int(parts), int(cells) + int(blocks)) for rail, parts, cells, blocks in CUT_OFF.findall(text)}

    power, problems, drops = {}, [], {}
    for corner in corners:
        path = f"{work}/ir_bist_power_{corner}.txt"
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", open(path).read(), re.M) if os.path.isfile(path) else None
        macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", open(path).read(), re.M) if total else None
        if not total:
            fail(f"no power report at the {corner} corner, see {log}")
        power[corner] = (float(total.group(1)), float(macro.group(1)) if macro else 0.0)
        supply = float(supplies[corner])
        for rail in ("VDD", "VSS"):
            sources = figures.get(("sources", corner, rail), 0)
            if sources != 5:
                problems.append(f"{rail} at {corner}: {sources} feed points, not the five supply pins")
            outcome = figures.get((corner, rail))
            voltages = f"{work}/ir_bist_{corner}_{rail}.csv"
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
    print(f"  BIST window {begin_ns:.2f} to {end_ns:.2f} ns, {cycles} clk cycles; {counts.get('vcd', 0):,} of "
          f"{sum(counts.values()):,} pins ({share:.1f}%) take their activity from the dump")
    for corner in corners:
        print(f"  {corner} ({supplies[corner]} V): power {power[corner][0]:.3f} W, macros {power[corner][1]:.3f} W")
        for rail in ("VDD", "VSS"):
            if (corner, rail) in drops:
                share_rail, drop, where, points = drops[(corner, rail)]
                print(f"    {rail} worst {1e3 * drop:.2f} mV {share_rail:.3f}% over {points:,} pins, at {where}")
    if share < args.min_annotated:
        problems.append(f"the dump gave activity to {share:.1f}% of the pins, under {args.min_annotated:g}% "
                        f"(scope {args.scope})")
    for (corner, rail), (share_rail, *_rest) in sorted(drops.items()):
        if share_rail > args.limit:
            problems.append(f"{rail} at {corner} over the limit")

    def worst(rail):
        values = [drops[(corner, rail)][0] for corner in corners if (corner, rail) in drops]
        return f"{max(values):.3f}%" if len(values) == len(corners) else "n/a"

    by_corner = ", ".join(
        f"{corner} {' '.join(f'{rail} ' + (f'{drops[(corner, rail)][0]:.3f}%' if (corner, rail) in drops else 'n/a') for rail in ('VDD', 'VSS'))}"
        for corner in corners)
    figures_text = (f"VDD {worst('VDD')} VSS {worst('VSS')} (limit {args.limit:g}%), {by_corner}; "
                    f"BIST power {', '.join(f'{power[c][0]:.3f} W {c}' for c in corners)} over {cycles} cycles, "
                    f"{share:.1f}% of pins from the dump; {time.time() - started:.0f} s "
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
