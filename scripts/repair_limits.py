#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from buffer_classes import (CLUSTER_CLASSES, STAGES, STEPS, TILE_CLASSES, TILE_STAGES, Fail, classify_cluster, finish,
                            classify_tile, folded, read_list, read_stage, read_trace, step_of)
from cell_counts import count, kind_of

LIMITS = ["port buffer", "link step", "planned", "slew", "capacitance", "fanout", "wire length", "setup", "none found"]
LINK_STEP = re.compile(r"nx_link_[nsew]\d_(in|out)_\d+_(driver$|branch\d)")
# the scan enable tree and the broadcast drivers are placed by plan, not by a repair
PLANNED = re.compile(r"scan_enable_(root|leaf_\d+|branch_\d+)$|nx_broadcast_driver\d")
NET_FIELDS = 9
LEVELS = {"nx_tile": (TILE_STAGES, TILE_CLASSES, classify_tile),
          "nx_cluster": (STAGES, CLUSTER_CLASSES, classify_cluster)}


def setting(config, name):
    with open(config) as handle:
        values = re.findall(rf"^\s*export\s+{name}\s*:?=\s*(\S+)\s*$", handle.read(), re.M)
    if len(values) > 1:
        raise Fail(f"{config} sets {name} {len(values)} times")
    return values[0] if values else None


def read_session(path, what, header):
    source, body = read_list(path, what)
    extra = {}
    for name in header:
        if not body or not body[0].startswith(name + " "):
            raise Fail(f"{what}: {path} has no {name} line")
        extra[name] = body.pop(0).split(" ", 1)[1]
    return source, extra, body


def read_nets(path, stage):
    stem, suffix = os.path.splitext(path)
    what = f"stage {stage} {'start' if suffix == '.nets' else 'end'}"
    if not os.path.isfile(path):
        raise Fail(f"{what}: no net list {path} (see {stem}.{what.split()[-1]}.log)")
    source, extra, body = read_session(path, what, ["constraints", "estimate", "limits"])
    nets = {}
    for number, line in enumerate(body, 5):
        fields = line.split("\t")
        if len(fields) != NET_FIELDS or not re.match(r"(pin|port):", fields[1]) or fields[1] in nets:
            raise Fail(f"{what}: unparsed or repeated line {number} of {path}")
        net, token, loads, length, slew, over_slew, over_cap, over_fanout, slack = fields
        try:
            nets[token] = {"net": net, "loads": int(loads), "length": float(length),
                           "slew": float(slew) if slew else None, "slew over": over_slew, "cap over": over_cap,
                           "fanout over": over_fanout, "slack": float(slack) if slack else None}
        except ValueError:
            raise Fail(f"{what}: unparsed line {number} of {path}")
    return source, extra["estimate"], extra["limits"].split(), nets


def read_added(path, stage):
    what = f"stage {stage} end"
    if not os.path.isfile(path):
        raise Fail(f"{what}: no list of added repeaters {path} (see {path[:-6]}.end.log)")
    source, _, body = read_session(path, what, [])
    added = {}
    for number, line in enumerate(body, 2):
        fields = line.split("\t")
        if len(fields) != 3 or not re.match(r"(pin|port|new|none):", fields[2]) or fields[0] in added:
            raise Fail(f"{what}: unparsed or repeated line {number} of {path}")
        added[fields[0]] = fields[2]
    return source, added


def stage_log(logs, stage):
    path = os.path.join(logs, stage + ".log")
    if not os.path.isfile(path):
        raise Fail(f"stage {stage}: no log {path}")
    with open(path) as handle:
        text = handle.read()
    starts = re.findall(r"^read_db (\S+)$", text, re.M)
    if not starts:
        raise Fail(f"stage {stage}: {path} names no database it read")
    found = collections.Counter()
    for number, kind in re.findall(r"Found (\d+) (slew|capacitance|fanout) violations", text):
        found[kind] += int(number)
    lengths = re.findall(r"^repair_design .*-max_wire_length (\S+)", text, re.M)
    return os.path.basename(starts[0]), found, lengths


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


class Session:
    def __init__(self, name, stage, results, logs, work):
        self.stage = stage
        start, self.found, self.lengths = stage_log(logs, stage)
        self.start = os.path.join(results, start)
        source, self.estimate, self.kinds, self.nets = read_nets(os.path.join(work, stage + ".nets"), stage)
        if not same_file(source, self.start):
            raise Fail(f"{name} stage {stage}: nets were read from {source}, the stage started from {self.start}")
        end = os.path.join(results, stage + ".odb")
        source, self.added = read_added(os.path.join(work, stage + ".added"), stage)
        if not same_file(source, end):
            raise Fail(f"{name} stage {stage}: added repeaters were read from {source}, not {end}")
        source, _, _, self.unbuffered = read_nets(os.path.join(work, stage + ".unbuffered"), stage)
        if not same_file(source, end):
            raise Fail(f"{name} stage {stage}: nets without the added repeaters were read from {source}, not {end}")


def limits_of(net, margin, length_limit):
    limits = []
    if net["slew over"]:
        limits.append("slew")
    if net["cap over"]:
        limits.append("capacitance")
    if net["fanout over"]:
        limits.append("fanout")
    if length_limit is not None and net["length"] > length_limit:
        limits.append("wire length")
    if net["slack"] is not None and net["slack"] < margin:
        limits.append("setup")
    return limits or ["none found"]


def level(name, results, logs, lists, work, config, sessions):
    stages, classes, classify = LEVELS[name]
    margin = setting(config, "SETUP_SLACK_MARGIN")
    margin = float(margin) if margin is not None else 0.0
    length_setting = setting(config, "MAX_WIRE_LENGTH")
    listed = {stage: read_stage(results, lists, stage) for stage in stages}
    final = listed["6_final"]
    traced = read_trace(lists, final)
    opened = {}
    rows = []
    for buffer, master in final.items():
        if kind_of(buffer, master) != "repair buffers":
            continue
        if buffer not in traced:
            raise Fail(f"{name}: {buffer} is a repair buffer but not traced")
        step, stage = step_of(buffer, stages, listed)
        root, leaves, ends = traced[buffer]
        cls = classify(root, leaves, True) or classify(root, ends, False) or "other"
        row = {"buffer": buffer, "master": master, "class": cls, "step": step, "stage": stage,
               "root": root.token, "driver": "", "net": None, "end net": None}
        if step == STEPS[1]:
            row["limits"] = ["port buffer"]
        elif LINK_STEP.match(buffer):
            row["limits"] = ["link step"]
        elif PLANNED.match(buffer):
            row["limits"] = ["planned"]
        else:
            if stage not in sessions:
                raise Fail(f"{name}: {buffer} first appears in stage {stage}, for which no session was run")
            if stage not in opened:
                opened[stage] = Session(name, stage, results, logs, work)
            session = opened[stage]
            if buffer not in session.added:
                raise Fail(f"{name} stage {stage}: {buffer} is not among the repeaters added in {stage}.odb")
            token = session.added[buffer]
            row["driver"] = token
            if token.startswith(("new:", "none:")):
                row["limits"] = ["none found"]
            else:
                if token not in session.nets:
                    raise Fail(f"{name} stage {stage}: {token}, ahead of {buffer}, drives no net in {session.start}")
                if token not in session.unbuffered:
                    raise Fail(f"{name} stage {stage}: {token}, ahead of {buffer}, drives no net in {stage}.odb"
                               " once the stage's repeaters are out")
                row["net"] = session.nets[token]
                row["end net"] = session.unbuffered[token]
                lengths = session.lengths + ([length_setting] if length_setting else [])
                length_limit = min(float(value) for value in lengths) if lengths else None
                row["limits"] = limits_of(row["net"], margin, length_limit)
                row["end limits"] = limits_of(row["end net"], margin, length_limit)
        row.setdefault("end limits", row["limits"])
        rows.append(row)
    return rows, opened, margin, length_setting


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(widths[column]) if column < 2 else str(cell).rjust(widths[column])
                      for column, cell in enumerate(row)) for row in [header] + rows]


def table(rows, classes, key="limits"):
    counts = collections.Counter()
    for row in rows:
        counts[row["class"], row["step"], "buffers"] += 1
        for limit in row[key]:
            counts[row["class"], row["step"], limit] += 1
    lines = []
    for cls in classes:
        steps = [step for step in STEPS if counts[cls, step, "buffers"]]
        for step in steps + ["all"]:
            if step == "all":
                values = [sum(counts[cls, other, column] for other in steps) for column in ["buffers"] + LIMITS]
            else:
                values = [counts[cls, step, column] for column in ["buffers"] + LIMITS]
            lines.append([cls, step] + values)
    totals = [sum(line[column] for line in lines if line[1] == "all") for column in range(2, len(LIMITS) + 3)]
    lines.append(["total", "all"] + totals)
    return ["class", "stage"] + ["buffers"] + LIMITS, lines


def dominant(rows, cls, key="limits"):
    limits = collections.Counter(limit for row in rows if row["class"] == cls for limit in row[key])
    total = sum(1 for row in rows if row["class"] == cls)
    if not total:
        return None
    ranked = limits.most_common()
    first, number = ranked[0]
    line = f"  {cls}: {first} ({number} of {total})"
    if len(ranked) > 1:
        line += ", then " + ", ".join(f"{limit} ({value})" for limit, value in ranked[1:3])
    return line


def slew_limit(sessions):
    limits = collections.Counter(net["slew over"].split("/")[1] for session in sessions
                                 for net in session.nets.values() if net["slew over"])
    return float(limits.most_common(1)[0][0]) if limits else None


def median(values):
    return statistics.median(values) if values else None


def roots(rows, cls, number):
    groups = collections.defaultdict(list)
    for row in rows:
        if row["class"] == cls:
            groups[folded(row["root"])].append(row)
    lines = []
    for root, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:number]:
        nets = {}
        for row in members:
            if row["net"] is not None:
                nets[row["stage"], row["driver"]] = row["net"]
        limits = collections.Counter(limit for row in members for limit in row["limits"])
        length = median([net["length"] for net in nets.values()])
        slew = median([net["slew"] for net in nets.values() if net["slew"] is not None])
        slack = median([net["slack"] for net in nets.values()
                        if net["slack"] is not None and math.isfinite(net["slack"])])
        stages = collections.Counter(row["stage"] for row in members)
        text = f"    {len(members):5d}  {root}  on {len(nets)} nets"
        if nets:
            text += f", median net {length:.0f} um, worst slew {slew:.0f} ps" if slew is not None else ""
            text += f", setup slack {slack:.0f} ps" if slack is not None else ""
        text += "; " + ", ".join(f"{limit} {value}" for limit, value in limits.most_common())
        text += "; " + ", ".join(f"{stage} {value}" for stage, value in stages.most_common(3))
        lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "RESULTS", "LOGS", "LISTS", "WORK", "CONFIG"),
                        help="level name, stage databases, stage logs, instance lists, session outputs, flow settings")
    parser.add_argument("--stages", required=True, help="stages for which sessions were run")
    parser.add_argument("--out", required=True, help="folder of the tables and the report")
    arguments = parser.parse_args()
    sessions = arguments.stages.split()

    report = []
    passed = failed = 0
    os.makedirs(arguments.out, exist_ok=True)
    for name, results, logs, lists, work, config in arguments.level:
        if name not in LEVELS:
            parser.error(f"unknown level {name}")
        classes = LEVELS[name][1]
        try:
            rows, opened, margin, length_setting = level(name, results, logs, lists, work, config, sessions)
            definition = os.path.join(results, "6_final.def")
            if not os.path.isfile(definition):
                raise Fail(f"{name}: no final DEF {definition}")
            counts, _ = count(definition)
        except (Fail, OSError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue

        header, lines = table(rows, classes)
        kinds = sorted({kind for session in opened.values() for kind in session.kinds})
        report.append(f"{name}: {len(rows)} repair buffers, by the limits their nets broke in the database"
                      " each stage started from")
        report.append(f"  limits set in Liberty and SDC: {', '.join(kinds) or 'none'}; setup margin {margin:g} ps;"
                      f" wire length limit {length_setting or 'not set'}")
        report += [""] + text_table(header, lines)
        report += ["", "dominant limit by class"]
        report += [line for line in (dominant(rows, cls) for cls in classes) if line]
        limit = slew_limit(opened.values())
        if limit:
            report += ["", f"none found, and of those on nets within 20 % of the slew limit ({limit:g} ps,"
                       " the most common limit of the violating pins)"]
            for cls in classes:
                quiet = [row for row in rows if row["class"] == cls and row["limits"] == ["none found"]]
                near = [row for row in quiet if row["net"] and row["net"]["slew"] is not None
                        and row["net"]["slew"] >= 0.8 * limit]
                if quiet:
                    report.append(f"  {cls}: {len(quiet)}, {len(near)} near the slew limit")
        report += ["", "the same at each stage's end placement, with the repeaters it added taken out"]
        header, end_lines = table(rows, classes, "end limits")
        report += text_table(header, end_lines)
        report += [line for line in (dominant(rows, cls, "end limits") for cls in classes) if line]
        report += ["", "stage sessions: nets over a limit at the start, and what the stage log's repair found"]
        for stage, session in sorted(opened.items(), key=lambda item: LEVELS[name][0].index(item[0])):
            over = collections.Counter()
            for net in session.nets.values():
                over["slew"] += bool(net["slew over"])
                over["capacitance"] += bool(net["cap over"])
                over["fanout"] += bool(net["fanout over"])
                over["setup"] += net["slack"] is not None and net["slack"] < margin
            buffers = sum(1 for row in rows if row["stage"] == stage)
            unmapped = sum(1 for row in rows if row["stage"] == stage and row["driver"].startswith(("new:", "none:")))
            logged = ", ".join(f"{kind} {number}" for kind, number in sorted(session.found.items())) or "none"
            report.append(f"  {stage} from {os.path.basename(session.start)} on {session.estimate}:"
                          f" {buffers} buffers kept;"
                          f" nets over slew {over['slew']}, capacitance {over['capacitance']},"
                          f" fanout {over['fanout']}, under the setup margin {over['setup']};"
                          f" log found {logged}" + (f"; {unmapped} behind cells new in the stage" if unmapped else ""))
        report += ["", "roots with most buffers, by class"]
        for cls in classes:
            if any(row["class"] == cls for row in rows):
                report.append(f"  {cls}")
                report += roots(rows, cls, 4)
        report.append("")

        with open(os.path.join(arguments.out, name + ".tsv"), "w") as handle:
            handle.write("\t".join(["placement"] + header) + "\n")
            for line in lines:
                handle.write("\t".join(["start"] + [str(cell) for cell in line]) + "\n")
            for line in end_lines:
                handle.write("\t".join(["end"] + [str(cell) for cell in line]) + "\n")
        with open(os.path.join(arguments.out, name + "_buffers.tsv"), "w") as handle:
            handle.write("buffer\tmaster\tclass\tstep\tstage\troot\tdriver\tnet\tlimits\tloads\tlength_um"
                         "\tworst_slew_ps\tslew_over\tcap_over\tsetup_slack_ps\tend_limits\tend_loads\tend_length_um"
                         "\tend_worst_slew_ps\tend_setup_slack_ps\n")
            for row in rows:
                net = row["net"] or {}
                fields = [row["buffer"], row["master"], row["class"], row["step"], row["stage"], row["root"],
                          row["driver"], net.get("net", ""), ",".join(row["limits"]), net.get("loads", ""),
                          net.get("length", ""), net.get("slew", "") if net.get("slew") is not None else "",
                          net.get("slew over", ""), net.get("cap over", ""),
                          net.get("slack", "") if net.get("slack") is not None else ""]
                end = row["end net"] or {}
                fields += [",".join(row["end limits"]), end.get("loads", ""), end.get("length", ""),
                           end.get("slew", "") if end.get("slew") is not None else "",
                           end.get("slack", "") if end.get("slack") is not None else ""]
                handle.write("\t".join(str(field) for field in fields) + "\n")

        if len(rows) == counts["repair buffers"]:
            print(f"PASS {name}: {len(rows)} repair buffers given a limit, as in {definition}")
            passed += 1
        else:
            print(f"FAIL {name}: {len(rows)} repair buffers given a limit, {counts['repair buffers']} in {definition}")
            failed += 1

    return finish(report, arguments.out, passed, failed)


if __name__ == "__main__":
    sys.exit(main())
