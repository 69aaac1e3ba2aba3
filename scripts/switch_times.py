#!/usr/bin/env python3
import argparse
import sys

import numpy as np

COLUMNS = ["instance", "cell", "kind", "clock", "t_first_ps", "t_last_ps", "slew_ps",
           "clock_pin_first_ps", "clock_pin_last_ps", "state", "other_clocks"]
KINDS = ["clock", "gate", "register", "logic", "macro"]
STATES = ["timed", "constant", "unclocked", "untimed", "no_output"]
PERCENTILES = [0, 5, 25, 50, 75, 95, 100]
STEPS = ["read", "timing", "windows", "checks"]


class Fail(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fail(f"{where}: '{text}' is not a number")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fail(f"cannot read the table: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Fail(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in KINDS:
            raise Fail(f"{where}: unknown kind {row['kind']}")
        if row["state"] not in STATES:
            raise Fail(f"{where}: unknown state {row['state']}")
        timed = row["state"] == "timed"
        if timed == (row["clock"] == "-"):
            raise Fail(f"{where}: state {row['state']} with clock {row['clock']}")
        for column in ("t_first_ps", "t_last_ps", "clock_pin_first_ps", "clock_pin_last_ps", "slew_ps"):
            if row[column] == "-":
                row[column] = None
            else:
                row[column] = number(row[column], where)
        if timed and (row["t_first_ps"] is None or row["t_last_ps"] is None):
            raise Fail(f"{where}: a timed row without a window")
        if timed and row["t_first_ps"] > row["t_last_ps"] + 1e-3:
            raise Fail(f"{where}: the window starts after it ends")
        if timed and row["kind"] in ("register", "gate", "macro") and row["clock_pin_first_ps"] is None:
            raise Fail(f"{where}: a timed {row['kind']} without a clock pin arrival")
        rows.append(row)
    if not rows:
        raise Fail(f"{path}: no rows")
    return rows


def read_checks(path):
    facts = {"inputs": [], "clocks": {}, "steps": {}, "passed": 0, "failed": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fail(f"cannot read the session facts: {error}")
    for index, line in enumerate(lines, start=1):
        word, _, rest = line.partition(" ")
        where = f"{path}:{index}"
        if word == "level":
            facts["level"] = rest
        elif word == "input":
            facts["inputs"].append(rest)
        elif word == "clock":
            name, period = rest.split()
            facts["clocks"][name] = number(period, where)
        elif word in ("worst_setup_slack", "worst_hold_slack"):
            facts[word] = number(rest, where)
        elif word == "instances":
            facts["instances"] = int(rest)
        elif word in ("clock_network_logic", "no_output"):
            count, _, names = rest.partition(" ")
            facts[word] = names.split()
            if len(facts[word]) != int(count):
                raise Fail(f"{where}: {count} named but {len(facts[word])} listed")
        elif word == "check":
            verdict, _, text = rest.partition(" ")
            if verdict == "PASS":
                facts["passed"] += 1
            else:
                facts["failed"].append(text)
        elif word == "step":
            name, seconds = rest.split()
            facts["steps"][name] = number(seconds, where)
        else:
            raise Fail(f"{where}: unparsed line '{line}'")
    for key in ("level", "instances", "worst_setup_slack", "worst_hold_slack"):
        if key not in facts:
            raise Fail(f"{path}: no {key} line")
    if not facts["clocks"]:
        raise Fail(f"{path}: no clock lines")
    missing = [step for step in STEPS if step not in facts["steps"]]
    if missing:
        raise Fail(f"{path}: no time for {' '.join(missing)}")
    if facts["failed"]:
        raise Fail(f"{path}: {len(facts['failed'])} spot checks failed, first: {facts['failed'][0]}")
    if facts["passed"] == 0:
        raise Fail(f"{path}: no spot check was run")
    return facts


def table_text(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    out = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    out += ["  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)) for line in lines]
    return out


def summary(rows, facts, table_path):
    level = facts["level"]
    clocks = facts["clocks"]
    fastest = min(clocks, key=clocks.get)
    out = [f"Switching times of {level}, function mode, typical corner", ""]

    out += ["Inputs", ""]
    out += [f"The router session read these files and timed the design with the mode's constraints and "
            f"propagated clocks. Its worst setup slack was {facts['worst_setup_slack']:.1f} ps and its worst "
            f"hold slack {facts['worst_hold_slack']:.1f} ps.", ""]
    out += [f"  {path}" for path in facts["inputs"]]
    seconds = facts["steps"]
    out += ["", f"Reading took {seconds['read']:.1f} s, timing {seconds['timing'] - seconds['read']:.1f} s, "
            f"the windows of {facts['instances']} instances {seconds['windows'] - seconds['timing']:.1f} s and "
            f"the spot checks {seconds['checks'] - seconds['windows']:.1f} s.", ""]

    out += ["Instances", ""]
    out += [f"The table {table_path} holds {len(rows)} rows, one for every leaf instance of the netlist. "
            "Times are in ps from the rising edge of the row's clock at its source port, with the "
            "constraints' early and late derates applied.", ""]
    counts = {}
    for row in rows:
        key = (row["kind"], row["clock"], row["state"])
        counts[key] = counts.get(key, 0) + 1
    lines = [[kind, clock, state, count] for (kind, clock, state), count in
             sorted(counts.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1], item[0][2]))]
    lines.append(["all", "", "", len(rows)])
    out += table_text(["kind", "clock", "state", "instances"], lines)
    both = [row for row in rows if row["state"] == "timed" and row["other_clocks"] != "-"]
    if both:
        out += ["", f"{len(both)} timed instances are also reached by another clock or an input without a delay. "
                f"Their window is that of the clock of shortest period, and the others are named in other_clocks."]
    if facts["clock_network_logic"]:
        out += ["", f"{len(facts['clock_network_logic'])} cells on the clock network are neither buffers nor "
                f"inverters and are counted as logic: {' '.join(facts['clock_network_logic'])}"]

    out += ["", "Windows", ""]
    out += ["Percentiles of the earliest (t_first) and latest (t_last) switching time of the timed rows, in ps. "
            "Clock buffers, inverters and gates count their rising output only, registers their Q and QN "
            "outputs, logic both edges of every output, and macros the rising clock at their clock pin.", ""]
    header = ["kind", "clock", "rows", "time"] + [f"p{percent}" for percent in PERCENTILES]
    lines = []
    for kind in KINDS:
        for clock in sorted(clocks, key=clocks.get):
            selected = [row for row in rows if row["state"] == "timed" and row["kind"] == kind and row["clock"] == clock]
            if not selected:
                continue
            for column, label in (("t_first_ps", "first"), ("t_last_ps", "last")):
                values = np.percentile([row[column] for row in selected], PERCENTILES)
                lines.append([kind, clock, len(selected), label] + [f"{value:.1f}" for value in values])
    out += table_text(header, lines)

    late = [row for row in rows if row["state"] == "timed" and row["clock"] == fastest
            and row["t_last_ps"] > clocks[fastest]]
    if late:
        worst = max(late, key=lambda row: row["t_last_ps"])
        out += ["", f"{len(late)} rows of {fastest} can still switch after its period of {clocks[fastest]:.0f} ps, "
                f"the latest being {worst['instance']} at {worst['t_last_ps']:.1f} ps. That part of their window "
                "falls in the next cycle, so a cycle-by-cycle estimate must fold it back by one period."]
    else:
        out += ["", f"No row of {fastest} switches after its period of {clocks[fastest]:.0f} ps."]

    out += ["", "Clock insertion", ""]
    out += ["Rising clock arrival at the clock pins of the registers, in ps. The spread is the latest arrival "
            "less the earliest, and the mean midpoint is the average over the pins of their earliest and latest "
            "arrival.", ""]
    lines = []
    for clock in sorted(clocks, key=clocks.get):
        registers = [row for row in rows if row["kind"] == "register" and row["state"] == "timed"
                     and row["clock"] == clock]
        if not registers:
            continue
        earliest = min(row["clock_pin_first_ps"] for row in registers)
        latest = max(row["clock_pin_last_ps"] for row in registers)
        middle = np.mean([(row["clock_pin_first_ps"] + row["clock_pin_last_ps"]) / 2 for row in registers])
        lines.append([clock, len(registers), f"{earliest:.1f}", f"{latest:.1f}", f"{middle:.1f}",
                      f"{latest - earliest:.1f}"])
    out += table_text(["clock", "registers", "earliest", "latest", "mean_midpoint", "spread"], lines)
    macros = [row for row in rows if row["kind"] == "macro" and row["state"] == "timed"]
    if macros:
        out += ["", f"The {len(macros)} macros take their clock {min(row['t_first_ps'] for row in macros):.1f} to "
                f"{max(row['t_last_ps'] for row in macros):.1f} ps after the edge."]

    out += ["", "Rows without a window", ""]
    untimed = [row for row in rows if row["state"] != "timed"]
    out += [f"{len(untimed)} rows have no clocked arrival. They are kept in the table with clock and times '-', "
            "and are listed below by state. A constant row has every output held by a tie cell or by the mode's "
            "case analysis and never switches. An unclocked row is reached only from an input that has no input "
            "delay, which is taken to hold its value through the cycle, so no switching time is given. An untimed "
            "row has no arrival at all, and a no_output row has no output pin."]
    for state in STATES[1:]:
        selected = [row for row in untimed if row["state"] == state]
        out += ["", f"{state}: {len(selected)}"]
        out += [f"  {row['instance']} {row['cell']} {row['kind']}" for row in selected]

    out += ["", "Checks", ""]
    out += [f"{facts['passed']} pins on the timer's own reported paths (report_checks -through the output of the "
            "earliest and latest row of each kind, from a macro's clock pin, or from a register clock pin behind a "
            "clock cell or gate) fell in their windows. Every rising clock pin of a register, gate, macro or clock cell on those paths "
            "matched its window's edge to 0.002 ps. "
            "The full reports are kept beside the table."]

    out += ["", "Limits", ""]
    out += ["The windows are static bounds over all timed paths and not the times of any one vector, so "
            "whether a cell switches in the peak cycle must come from activity. Glitches are not counted. "
            "Clock cells and gates also switch on the falling edge, half a period later, which is not listed. "
            "A macro row gives only the clock arrival at its pin, and its slew is the worst of its output pins. "
            "Rows of a slower clock are timed from that clock's own edge, which has no fixed phase to the "
            f"{fastest} edge. Tap, filler and decap cells are not in the netlist and are not listed."]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="summary of the switching windows of one level")
    parser.add_argument("--table", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        rows = read_table(arguments.table)
        facts = read_checks(arguments.checks)
        if len(rows) != facts["instances"]:
            raise Fail(f"{len(rows)} rows for {facts['instances']} instances")
        text = summary(rows, facts, arguments.table)
    except Fail as error:
        print(f"FAIL switch times: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"PASS switch times {facts['level']}: {len(rows)} instances, {facts['passed']} spot checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
