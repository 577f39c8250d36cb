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
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds before the run counts as hung")
    parser.add_argument("--fail-lines", default="", help="the run must fail, and every BENCH FAIL line must match this")
    parser.add_argument("--fail-needs", default="", help="and at least one BENCH FAIL line must match this")
    args = parser.parse_args()

    if not args.sim.strip():
        print(f"{args.name}: FAIL, no simulator command given")
        return 1
    start = time.time()
    try:
        run = subprocess.run(shlex.split(args.sim) + args.plusargs, capture_output=True, text=True,
                             timeout=args.timeout)
    except OSError as error:
        print(f"{args.name}: FAIL, the simulator did not start: {error}")
        return 1
    except subprocess.TimeoutExpired as expired:
        with open(args.log, "w") as handle:
            handle.write((expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes)
                         else (expired.stdout or ""))
        print(f"{args.name}: FAIL, no verdict within {args.timeout:.0f} s, see {args.log}")
        return 1
    seconds = time.time() - start
    with open(args.log, "w") as handle:
        handle.write(run.stdout + run.stderr)

    # The bench ends on BENCH PASS or BENCH FAIL (N errors), after one line per error.
    verdicts = re.findall(r"^BENCH (PASS|FAIL \(\d+ errors?\))\s*$", run.stdout, re.M)
    failures = re.findall(r"^BENCH FAIL at .*$", run.stdout, re.M)
    if not verdicts:
        print(f"{args.name}: FAIL, the bench gave no verdict (exit {run.returncode}), see {args.log}")
        return 1
    verdict = verdicts[-1]
    if run.returncode != 0:
        print(f"{args.name}: FAIL, the simulator exited {run.returncode} after BENCH {verdict}, see {args.log}")
        return 1

    if not args.fail_lines:
        if verdict == "PASS" and not failures:
            print(f"{args.name}: PASS, BENCH PASS ({seconds:.0f} s)")
            return 0
        print(f"{args.name}: FAIL, BENCH {verdict} ({seconds:.0f} s)")
        for line in failures[:5]:
            print(f"  {line}")
        return 1

    # a run that must fail, and only on what the check names
    if verdict == "PASS":
        print(f"{args.name}: FAIL, the run passed where it must fail on {args.fail_needs or args.fail_lines} "
              f"({seconds:.0f} s)")
        return 1
    others = [line for line in failures if not re.search(args.fail_lines, line)]
    needed = [line for line in failures if re.search(args.fail_needs or args.fail_lines, line)]
    if others or not needed:
        print(f"{args.name}: FAIL, BENCH {verdict} but not on {args.fail_needs or args.fail_lines} alone "
              f"({seconds:.0f} s)")
        for line in (others or failures)[:5]:
            print(f"  {line}")
        return 1
    print(f"{args.name}: PASS, BENCH {verdict} as required, {len(needed)} of {len(failures)} lines on "
          f"{args.fail_needs or args.fail_lines} ({seconds:.0f} s)")
    print(f"  {needed[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
