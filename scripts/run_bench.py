#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="check name for the result line")
    parser.add_argument("log")
    parser.add_argument("--sim", default="", help="simulator command line")
    parser.add_argument("--plusargs", nargs="*", default=[], help="arguments for the bench")
    args = parser.parse_args()

    if not args.sim.strip():
        print(f"{args.name}: FAIL, no simulator command given")
        return 1
    start = time.time()
    try:
        run = subprocess.run(shlex.split(args.sim) + args.plusargs, capture_output=True, text=True)
    except OSError as error:
        print(f"{args.name}: FAIL, the simulator did not start: {error}")
        return 1
    seconds = time.time() - start
    with open(args.log, "w") as handle:
        handle.write(run.stdout + run.stderr)

    for note in re.findall(r"^NOTE (.*)$", run.stdout, re.M):
        print(f"  {note}")

    # The bench ends on one RESULT line. Without it, or with a simulator
    # error behind it, the check fails.
    results = re.findall(r"^RESULT (PASS|FAIL)(.*)$", run.stdout, re.M)
    if not results:
        print(f"{args.name}: FAIL, the simulation gave no result (exit {run.returncode}), see {args.log}")
        return 1
    verdict, text = results[-1]
    if verdict == "PASS" and run.returncode != 0:
        verdict, text = "FAIL", f"{text}, but the simulator exited {run.returncode} (see {args.log})"
    print(f"{args.name}: {verdict}{text} ({seconds:.0f} s)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
