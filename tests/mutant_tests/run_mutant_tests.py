#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time

NAME = "check-mutant-tests"
IDLE_LINE = re.compile(
    r"^NOTE idle gates (\S+): front end (\d+) idle cycles, (\d+) with a clock edge; "
    r"Gram unit (\d+) idle cycles, (\d+) with a clock edge$", re.M)
ACCESS_LINE = re.compile(
    r"^NOTE bist accesses (\S+): (\d+) reads, (\d+) writes, (\d+) both, (\d+) neither$", re.M)

# BIST accesses of one test at every macro port: March C- reads and writes
# each of the 256 words five times, and the port B pass reads each word once
# more. The store macros take that pass through their single port.
WORDS = 256
MARCH_READS = 5 * WORDS
MARCH_WRITES = 5 * WORDS
ACCESS_PORTS = {
    "store": (16, "u_bist_port", MARCH_READS + WORDS, MARCH_WRITES),
    "estimate port A": (8, "u_bist_port_a", MARCH_READS, MARCH_WRITES),
    "estimate port B": (8, "u_bist_port_b", WORDS, 0),
}


def simulate(command, log, timeout):
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        open(log, "w").write(f"{error}\n")
        return None, f"did not run: {error}"
    open(log, "w").write(run.stdout + run.stderr)
    return run, ""


# Every lane must report both gates, each idle for some cycles and never
# clocked while idle.
def idle_gate_misses(text):
    lanes = IDLE_LINE.findall(text)
    misses = []
    if len(lanes) < 2:
        misses.append(f"idle gates reported for {len(lanes)} lanes")
    idle = 0
    for path, fe_idle, fe_clocked, gram_idle, gram_clocked in lanes:
        lane = re.sub(r"\.u_lane\.u_idle_gates$", "", path).split(".")[-1]
        if int(fe_idle) == 0 or int(gram_idle) == 0:
            misses.append(f"{lane} never idle")
        if int(fe_clocked) or int(gram_clocked):
            misses.append(f"{lane} clocked in {fe_clocked} front-end and {gram_clocked} Gram idle cycles")
        idle += int(fe_idle) + int(gram_idle)
    return misses, idle


# Every macro port must report exactly the reads and writes of one test, and
# no access that is both or neither.
def access_misses(text):
    found = ACCESS_LINE.findall(text)
    misses = []
    for name, (ports, instance, reads, writes) in ACCESS_PORTS.items():
        seen = [entry for entry in found if entry[0].endswith("." + instance)]
        if len(seen) != ports:
            misses.append(f"{len(seen)} of {ports} {name} ports reported")
        for path, got_reads, got_writes, both, neither in seen:
            if (int(got_reads), int(got_writes), int(both), int(neither)) != (reads, writes, 0, 0):
                macro = path.split(".dut.")[-1].replace(".u_sram." + instance, "")
                misses.append(f"{macro} {instance}: {got_reads} reads, {got_writes} writes, {both} both, "
                              f"{neither} neither, expected {reads} and {writes}")
    return misses, len(found)


def judge(run, error, last_line, log):
    if run is None:
        return [error], 0
    misses, idle = idle_gate_misses(run.stdout)
    lines = [line.strip() for line in run.stdout.splitlines()
             if line.strip() and not line.startswith(("NOTE idle gates", "NOTE bist accesses"))]
    if not lines or not re.match(last_line, lines[-1]):
        misses.insert(0, f"ends on '{lines[-1] if lines else ''}'")
    if run.returncode != 0:
        misses.append(f"exit {run.returncode}")
    if misses:
        misses.append(f"see {log}")
    return misses, idle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault-sim", default="", help="simulator command line of the BIST fault bench")
    parser.add_argument("--bench-sim", default="", help="simulator command line of the testbench")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--design", default="design.json", help="the design's description, with the bench runs")
    args = parser.parse_args()

    if not args.fault_sim.strip() or not args.bench_sim.strip():
        print(f"{NAME}: FAIL, no simulator command given")
        return 1
    design = json.load(open(args.design))
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    start = time.time()
    failed = []
    idle_total = 0

    # BIST WITH MACRO FAULTS
    log = f"{args.work}/mutant_faults.log"
    run, error = simulate(shlex.split(args.fault_sim), log, args.timeout)
    misses, idle = judge(run, error, r"RESULT PASS, ", log)
    idle_total += idle
    if run is not None:
        for note in re.findall(r"^NOTE ((?!idle gates|bist accesses).*)$", run.stdout, re.M):
            print(f"  {note}")
    result = re.findall(r"^RESULT PASS, (.*)$", run.stdout, re.M) if run is not None else []
    print(f"  bist faults: {'FAIL, ' + ', '.join(misses) if misses else 'pass, ' + result[-1]}")
    if misses:
        failed.append("bist faults")

    # MARCH ACCESSES AT THE MACRO PINS, IN THE SAME RUN
    access, ports = access_misses(run.stdout) if run is not None else (["no run"], 0)
    print(f"  bist accesses: {'FAIL, ' + ', '.join(access[:6]) if access else 'pass'}, {ports} macro ports reported")
    if access:
        failed.append("bist accesses")

    # IDLE GATES IN THE TESTBENCH RUNS
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = f"{args.work}/mutant_gates_{name}.log"
        command = shlex.split(args.bench_sim) + shlex.split(plusargs) + [f"+period_ns={period}"]
        run, error = simulate(command, log, args.timeout)
        misses, idle = judge(run, error, r"BENCH PASS$", log)
        idle_total += idle
        print(f"  {name}: {'FAIL, ' + ', '.join(misses) if misses else 'pass'}")
        if misses:
            failed.append(name)

    seconds = time.time() - start
    if failed:
        print(f"{NAME}: FAIL in {len(failed)} of {len(runs) + 2} parts: {' '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"{NAME}: PASS, BIST found both macro faults, every one of {ports} macro ports saw exactly March C-'s "
          f"accesses, no idle gate clocked in {idle_total} idle unit-cycles over {len(runs) + 1} runs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
