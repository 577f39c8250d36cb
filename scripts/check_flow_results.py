#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from decimal import Decimal

FIGURE = r"[-+]?\d+\.\d+"

# finish writes final_summary.txt under the func constraints, the mode
# reports a summary for each mode
SUMMARIES = [("func", "final_summary.txt"), ("func", "final_func_summary.txt"),
             ("shift", "final_shift_summary.txt"), ("bist", "final_bist_summary.txt")]


def pending_rows(path):
    rows = []
    for line in open(path):
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def listed(keys, check):
    return any(fnmatch.fnmatch(f"sepik_smg:{check}", key) or key.startswith(f"sepik_smg:{check}:") for key in keys)


# The flow times the routed design on its own extraction with capacitance
# times 1.12, which reads about 0.05 ns worse than sign-off. A miss there
# that sign-off does not see stands under an own key (flow-slack or
# flow-slack-*), since a sign-off key with nothing failing under it fails
# sign-off. Each figure is written as "release 1.0 func setup -0.008 ns".
def listed_slack(rows):
    figures = {}
    pattern = re.compile(rf"\brelease (\d+\.\d+) (func|shift|bist) (setup|hold) ({FIGURE}) ns\b")
    for key, text in rows:
        if key == "flow-slack" or key.startswith("flow-slack-"):
            for release, mode, kind, figure in pattern.findall(text):
                figures.setdefault((release, mode, kind), []).append(figure)
    return figures


def read_line(text, label, pattern):
    values = [value.strip() for value in re.findall(rf"^{label} (.*)$", text, re.M)]
    if len(values) != 1:
        raise ValueError(f"{len(values)} lines '{label} ...'")
    if not re.fullmatch(pattern, values[0]):
        raise ValueError(f"unparsed line '{label} {values[0]}'")
    return values[0]


# result: (name, state, outcome) with outcome None, "miss" or "fail"
def judge_count(count, name, check, keys):
    if count == 0:
        return (name, "ok", None)
    if listed(keys, check):
        return (name, "listed", None)
    return (name, "NOT LISTED", "miss")


# Runs repeat exactly at a fixed thread count, so a negative slack passes
# only when it is no worse than the figure listed for its release and mode,
# with no tolerance. The comparison is on the printed figures (1 ps), so a
# listing carries the figure as the summary prints it.
def judge_slack(figure, name, listing):
    if len(listing) > 1:
        return (name, f"FAIL, listed {len(listing)} times", "fail")
    if Decimal(figure) >= 0:
        return (name, f"ok, the listed {listing[0]} ns can go" if listing else "ok", None)
    if not listing:
        return (name, "NOT LISTED", "miss")
    if Decimal(figure) < Decimal(listing[0]):
        return (name, f"NOT LISTED, worse than the listed {listing[0]} ns", "miss")
    return (name, f"listed at {listing[0]} ns", None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the flow's report folder")
    parser.add_argument("--release", required=True, help="the release of the layout, as 1.0")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if not re.fullmatch(r"\d+\.\d+", args.release):
        print(f"check-flow-results: FAIL, no release named for {args.reports} (FLOW_RELEASE '{args.release}')")
        return 1
    try:
        rows = pending_rows(args.pending)
    except OSError as error:
        print(f"check-flow-results: FAIL, cannot read the pending list: {error}")
        return 1
    keys = [key for key, _ in rows]
    figures = listed_slack(rows)
    results = []

    # DRC AND ANTENNAS
    try:
        violations = open(f"{args.reports}/final_drc.rpt").read().count("violation type:")
        results.append(judge_count(violations, f"{violations} router DRC violations", "routing", keys))
    except OSError as error:
        results.append(("router DRC", f"FAIL, {error}", "fail"))
    try:
        antennas = int(read_line(open(f"{args.reports}/final_summary.txt").read(), "antenna violations:", r"\d+"))
        results.append(judge_count(antennas, f"{antennas} antenna violations", "antenna", keys))
    except (OSError, ValueError) as error:
        results.append(("antenna violations (final_summary.txt)", f"FAIL, {error}", "fail"))

    # SLACK OF EVERY MODE
    for mode, file_name in SUMMARIES:
        for kind, label in (("setup", "worst slack max"), ("hold", "worst slack min")):
            try:
                figure = read_line(open(f"{args.reports}/{file_name}").read(), label, FIGURE)
            except (OSError, ValueError) as error:
                results.append((f"{mode} {kind} ({file_name})", f"FAIL, {error}", "fail"))
                continue
            listing = figures.get((args.release, mode, kind), [])
            results.append(judge_slack(figure, f"{mode} {kind} {figure} ns ({file_name})", listing))

    for name, state, _ in results:
        print(f"  {name}: {state}")
    misses = [name for name, _, outcome in results if outcome == "miss"]
    failures = [name for name, _, outcome in results if outcome == "fail"]
    if misses or failures:
        verdict = []
        if misses:
            verdict.append(f"not in {args.pending}: {', '.join(misses)}")
        if failures:
            verdict.append(f"not judged: {', '.join(failures)}")
        print(f"check-flow-results: FAIL on release {args.release}, {', and '.join(verdict)}")
        return 1
    print(f"check-flow-results: PASS on release {args.release}, every miss of the routed layout is listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
