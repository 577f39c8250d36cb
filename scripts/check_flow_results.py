#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(fnmatch.fnmatch(f"sepik_smg:{check}", key) or key.startswith(f"sepik_smg:{check}:") for key in keys)


# The flow times the routed design on its own extraction with capacitance
# times 1.12, which reads about 0.05 ns worse than sign-off. A miss there
# that sign-off does not see stands under the own key flow-slack, with both
# figures, since a sign-off key with nothing failing under it fails sign-off.
def slack_listed(keys):
    return listed(keys, "slack") or "flow-slack" in keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the flow's report folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        summary = open(f"{args.reports}/final_summary.txt").read()
        drc = open(f"{args.reports}/final_drc.rpt").read()
        keys = pending_keys(args.pending)
        setup = float(re.search(r"^worst slack max (\S+)", summary, re.M).group(1))
        hold = float(re.search(r"^worst slack min (\S+)", summary, re.M).group(1))
        antennas = int(re.search(r"^antenna violations: (\d+)", summary, re.M).group(1))
    except (OSError, AttributeError, ValueError) as error:
        print(f"check-flow-results: FAIL, cannot read the flow's final reports: {error}")
        return 1
    violations = drc.count("violation type:")

    # Each miss of the routed layout must stand in the pending list.
    misses = []
    figures = [("routing", violations > 0, f"{violations} router DRC violations"),
               ("slack", setup < 0, f"setup slack {setup} ns"),
               ("slack", hold < 0, f"hold slack {hold} ns"),
               ("antenna", antennas > 0, f"{antennas} antenna violations")]
    for check, missed, text in figures:
        known = slack_listed(keys) if check == "slack" else listed(keys, check)
        state = "ok" if not missed else ("listed" if known else "NOT LISTED")
        print(f"  {text}: {state}")
        if missed and not known:
            misses.append(text)
    if misses:
        print(f"check-flow-results: FAIL, not in {args.pending}: {', '.join(misses)}")
        return 1
    print("check-flow-results: PASS, every miss of the routed layout is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
