#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default="", help="simulator command line for the testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="the design's description, with the bench runs")
    args = parser.parse_args()

    if not args.sim.strip():
        print("check-assertions: FAIL, no simulator command given")
        return 1
    design = json.load(open(args.design))
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]

    # The simulator keeps the RTL's concurrent assertions live, which the
    # two-state sign-off bench build leaves out.
    failed = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = f"{args.work}/assertions_{name}.log"
        command = shlex.split(args.sim) + shlex.split(plusargs) + [f"+period_ns={period}"]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"  {name}: did not finish: {error}")
            failed.append(name)
            continue
        text = run.stdout + run.stderr
        open(log, "w").write(text)
        lines = [line for line in run.stdout.splitlines() if line.strip()]
        assertions = text.count("assertion failed")
        passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and assertions == 0
        print(f"  {name}: {'pass' if passed else 'FAIL'}, {assertions} assertion failures, exit {run.returncode}")
        if not passed:
            failed.append(name)

    if failed:
        print(f"check-assertions: FAIL, {len(failed)} of {len(runs)} runs: {' '.join(failed)}")
        return 1
    print(f"check-assertions: PASS, {len(runs)} runs with assertions live")
    return 0


if __name__ == "__main__":
    sys.exit(main())
