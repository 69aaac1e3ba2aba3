#!/usr/bin/env python3
import argparse
import csv
import math
import sys

COLUMNS = ["mode", "corner", "check", "pair", "direction", "from", "output", "to", "input", "clock",
           "bits", "untimed", "worst_bit", "sta_slack_ps", "bound_ps", "earliest_ps", "latest_ps"]


def read_session(path, failures):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        return []
    if not rows:
        failures.append(f"{path}: no hops")
    for row in rows:
        if list(row.keys()) != COLUMNS or None in row.values():
            failures.append(f"{path}: unreadable line {row}")
            return []
    return rows


# Window of s = t(first clk pin) - t(second clk pin) that a pair's hops allow.
# Setup of a forward hop bounds s from above, and setup of a backward hop from
# below. Hold does the opposite.
def skew_window(rows):
    lower, upper = -math.inf, math.inf
    for row in rows:
        if row["bound_ps"] == "-":
            continue
        bound = float(row["bound_ps"])
        ahead = (row["direction"] == "forward") == (row["check"] == "setup")
        if ahead:
            upper = min(upper, bound)
        else:
            lower = max(lower, -bound)
    return lower, upper


def limit_text(value):
    return "open" if math.isinf(value) else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup-limit", type=float, default=0.0)
    parser.add_argument("--hold-limit", type=float, default=0.0)
    parser.add_argument("--clock-report")
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for path in arguments.tables:
        rows += read_session(path, failures)

    passed = 0
    print(f"{'mode':6} {'corner':6} {'check':5} {'hop':42} {'clock':8} {'bits':>4} {'bit':>5} "
          f"{'sta_ps':>8} {'bound_ps':>8}  verdict")
    for row in rows:
        hop = f"{row['from']}.{row['output']} > {row['to']}.{row['input']}"
        limit = arguments.setup_limit if row["check"] == "setup" else arguments.hold_limit
        verdict = "PASS"
        if int(row["untimed"]):
            verdict = f"FAIL {row['untimed']} untimed"
        elif float(row["bound_ps"]) < limit:
            verdict = f"FAIL under {limit:g}"
        if verdict == "PASS":
            passed += 1
        else:
            failures.append(f"{row['mode']} {row['corner']} {row['check']} {hop}: {verdict[5:]}")
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:5} {hop:42} {row['clock']:8} "
              f"{row['bits']:>4} {row['worst_bit']:>5} {row['sta_slack_ps']:>8} {row['bound_ps']:>8}  {verdict}")

    print()
    print("clock arrivals at the link and ring registers (ps)")
    spreads = {(row["mode"], row["corner"], row["clock"]): (row["earliest_ps"], row["latest_ps"]) for row in rows}
    for (mode, corner, clock), (earliest, latest) in sorted(spreads.items()):
        print(f"  {mode:6} {corner:6} {clock:8} earliest {earliest:>7}  latest {latest:>7}")
    if arguments.clock_report:
        try:
            with open(arguments.clock_report) as report:
                lines = [line.rstrip() for line in report if line.split()[:1] in (["kind"], ["top"], ["tile"])]
            print(f"  cluster clock report, clk at the slow corner, late arrivals: {arguments.clock_report}")
            for line in lines:
                print(f"    {line}")
        except OSError:
            print(f"  cluster clock report not read: {arguments.clock_report}")

    print()
    print("skew s = t(first clk pin) - t(second clk pin) that the hops allow (ps)")
    keys = sorted({(row["mode"], row["corner"], row["check"], row["pair"], row["clock"]) for row in rows})
    for mode, corner, check, pair, clock in keys:
        group = [row for row in rows if (row["mode"], row["corner"], row["check"], row["pair"], row["clock"])
                 == (mode, corner, check, pair, clock)]
        lower, upper = skew_window(group)
        print(f"  {mode:6} {corner:6} {check:5} {pair:16} {clock:8} {limit_text(lower):>8} <= s <= {limit_text(upper)}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    print("PASS chip links" if not failures else "FAIL chip links")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
