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


def judge(run, error, last_line, log):
    if run is None:
        return [error], 0
    misses, idle = idle_gate_misses(run.stdout)
    lines = [line.strip() for line in run.stdout.splitlines() if line.strip() and not line.startswith("NOTE idle gates")]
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
        for note in re.findall(r"^NOTE ((?!idle gates).*)$", run.stdout, re.M):
            print(f"  {note}")
    result = re.findall(r"^RESULT PASS, (.*)$", run.stdout, re.M) if run is not None else []
    print(f"  bist faults: {'FAIL, ' + ', '.join(misses) if misses else 'pass, ' + result[-1]}")
    if misses:
        failed.append("bist faults")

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
        print(f"{NAME}: FAIL in {len(failed)} of {len(runs) + 1} runs: {' '.join(failed)} ({seconds:.0f} s)")
        return 1
    print(f"{NAME}: PASS, BIST found both macro faults, no idle gate clocked in {idle_total} idle unit-cycles "
          f"over {len(runs) + 1} runs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
