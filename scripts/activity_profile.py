#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

import numpy as np

LOGIC_NOTE = ("Nets between registers are not in an RTL value-change dump, so the register-bit "
              "toggles stand in for the data activity of the logic that they drive.")
LEFT_OUT = [
    "combinational nets and the clock tree, which are not in the dump",
    "the enable latches of the clock-gate cells and the contents of SRAM macros",
    "bit changes from or to an unknown value, which are counted apart (unknown_bits)",
    "the partial cycles before the first and after the last rising edge of clk in each dump interval",
]
NOT_INSTANCES = {"module", "assign", "always_ff", "always_comb", "always", "input", "output", "inout", "logic",
                 "wire", "reg", "function", "task", "localparam", "parameter", "for", "if", "else", "case",
                 "return", "begin", "end"}


class Fail(Exception):
    pass


# registers of the rtl

ASSIGNED = re.compile(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+([A-Za-z_]\w*)\s*\(", re.M)
EVENT = re.compile(r"always_ff\s*@\s*\([^)]*\)\s*")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statement_end(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b|;", text[start:]):
        token = match.group(0)
        if token == "begin":
            depth += 1
        elif token == "end":
            depth -= 1
            if depth == 0:
                return start + match.end()
        elif depth == 0:
            return start + match.end()
    return None


def block_condition(text, last_if):
    # condition under which a labelled generate block is elaborated, None if always
    head = text.rstrip()
    if head.endswith("else"):
        return f"!({last_if})" if last_if else None
    if not head.endswith(")"):
        return None
    depth = 0
    for index in range(len(head) - 1, -1, -1):
        depth += {")": 1, "(": -1}.get(head[index], 0)
        if depth == 0:
            keyword = head[:index].rstrip()
            if keyword.endswith("if"):
                return head[index + 1:-1].strip()
            return None
    return None


def parse_module(name, body):
    module = {"instances": {}, "generates": {}, "registers": set()}
    labels = []
    last_if = None
    resume = 0
    for token in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b|\balways_ff\b", body):
        if token.start() < resume:
            continue
        word = token.group(0)
        if word.startswith("begin"):
            label = token.group(2)
            labels.append(label)
            if label:
                condition = block_condition(body[:token.start()], last_if)
                module["generates"][label] = condition
                if condition and not condition.startswith("!("):
                    last_if = condition
        elif word == "end":
            if labels:
                labels.pop()
        else:
            event = EVENT.match(body, token.start())
            end = statement_end(body, event.end()) if event else None
            if end is None:
                raise Fail(f"module {name}: always_ff block at offset {token.start()} not understood")
            context = [label for label in labels if label]
            for assigned in ASSIGNED.finditer(body[event.end():end]):
                module["registers"].add(".".join(context + [assigned.group(1)]))
            resume = end
    for match in INSTANCE.finditer(body):
        kind, instance = match.groups()
        if kind not in NOT_INSTANCES:
            module["instances"][instance] = kind
    return module


def parse_rtl(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fail(f"no RTL file {path}")
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = parse_module(match.group(1), match.group(2))
    return modules


# bench log

def read_log(path, level):
    if not os.path.isfile(path):
        raise Fail(f"no bench log {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise Fail(f"{path}: the bench printed no verdict")
    if verdicts != ["BENCH PASS"]:
        raise Fail(f"{path}: the bench did not end with BENCH PASS ({verdicts[-1]})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"steps (\d+), core cycles (\d+), ring cycles (\d+)$", line)
        if match:
            figures["steps"], figures["core_cycles"], figures["ring_cycles"] = map(int, match.groups())
            figures["step_share"] = figures["steps"] / figures["core_cycles"]
        match = re.match(r"DUMP window (\S+) (\S+) ns", line)
        if match:
            figures["dump_start_ns"] = float(match.group(1))
            figures["dump_end_ns"] = float(match.group(2))
    if "dump_start_ns" not in figures:
        raise Fail(f"{path}: no DUMP window line, so the log is not of a traced run")
    if level == "nx_tile" and "steps" not in figures:
        raise Fail(f"{path}: no line of steps and core cycles")
    if level == "nx_cluster" and not {"run_start_ns", "run_end_ns"} <= figures.keys():
        raise Fail(f"{path}: no run_start_ns and run_end_ns figures")
    return figures


# declarations of the dump

class Design:
    def __init__(self, modules, top, scope, group_by, step=None):
        self.modules = modules
        self.top = top
        self.scope = scope.split(".")
        self.group_by = group_by
        self.clock = None
        self.step_path = step
        self.step = None
        self.registers = {}
        self.widths = {}
        self.groups = []
        self.bits = {}
        self.instances = {}
        self.seen = {}
        self.parameters = {}

    def group_of(self, path):
        if not path:
            return "top"
        kind = self.modules[self.top]["instances"].get(re.sub(r"\[\d+\]$", "", path[0]))
        if kind is None or (self.group_by and kind not in self.group_by):
            return "top"
        return path[0]

    def declare(self, stack, kind, ident, width, reference, number):
        count = len(self.scope)
        start = next((index for index in range(len(stack) - count + 1)
                      if stack[index:index + count] == self.scope), None)
        if start is None:
            return
        path = stack[start + count:]
        name = reference.split("[")[0].strip()
        if self.step_path and ".".join(path + [name]) == self.step_path:
            if width != 1:
                raise Fail(f"line {number}: step signal {self.step_path} has {width} bits, not one")
            self.step = ident
        if not path and name == "clk":
            self.clock = ident
        module = self.top
        instance = ()
        context = []
        for depth, part in enumerate(path):
            base = re.sub(r"\[\d+\]$", "", part)
            entry = self.modules[module]
            if base in entry["instances"]:
                module = entry["instances"][base]
                instance = tuple(path[:depth + 1])
                context = []
                if module not in self.modules:
                    return
            elif base in entry["generates"]:
                context.append(base)
            else:
                raise Fail(f"line {number}: scope {'.'.join(path)} is neither an instance nor a generate "
                           f"block of {module}")
        self.instances[instance] = module
        if kind == "parameter" and not context:
            self.parameters[ident] = (instance, name)
            return
        key = ".".join(context + [name])
        if key not in self.modules[module]["registers"]:
            return
        self.seen.setdefault(instance, set()).add(key)
        if ident in self.registers:
            return
        group = self.group_of(path)
        if group not in self.bits:
            self.groups.append(group)
            self.bits[group] = 0
        self.registers[ident] = self.groups.index(group)
        self.widths[ident] = width
        self.bits[group] += width

    def elaborated(self, instance, module, label, values):
        condition = self.modules[module]["generates"].get(label)
        if condition is None:
            return True
        negate = False
        text = condition.replace(" ", "")
        while True:
            if text.startswith("!"):
                negate, text = not negate, text[1:]
            elif text.startswith("(") and text.endswith(")"):
                text = text[1:-1]
            else:
                break
        for ident, (owner, name) in self.parameters.items():
            if owner == instance and name == text and ident in values:
                value = values[ident]
                if value.strip("01"):
                    break
                return (int(value, 2) != 0) != negate
        raise Fail(f"cannot tell whether {'.'.join(instance)}.{label} ({module}) is elaborated: "
                   f"condition {condition} is not a dumped parameter")

    def check(self, values):
        if self.clock is None:
            raise Fail(f"no clk at scope {'.'.join(self.scope)}")
        if self.step_path and self.step is None:
            raise Fail(f"no step signal {self.step_path} under scope {'.'.join(self.scope)}")
        if not self.registers:
            raise Fail(f"no register of the RTL under scope {'.'.join(self.scope)}")
        for instance, module in sorted(self.instances.items()):
            expected = {key for key in self.modules[module]["registers"]
                        if all(self.elaborated(instance, module, label, values) for label in key.split(".")[:-1])}
            missing = expected - self.seen.get(instance, set())
            if missing:
                raise Fail(f"registers of {'.'.join(instance) or self.top} ({module}) missing from the dump: "
                           f"{', '.join(sorted(missing))}")


# value changes

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
KNOWN = str.maketrans("", "", "01")


def extend(value, width):
    if len(value) >= width:
        return value[len(value) - width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def toggles(old, new):
    if not old.translate(KNOWN) and not new.translate(KNOWN):
        return (int(old, 2) ^ int(new, 2)).bit_count(), 0
    flips = unknown = 0
    for before, after in zip(old, new):
        if before != after:
            if before in "01" and after in "01":
                flips += 1
            else:
                unknown += 1
    return flips, unknown


def read_header(handle, path, design):
    unit_ns = None
    stack = []
    keyword = None
    body = []
    declared = set()
    for number, line in enumerate(handle, 1):
        for word in line.split():
            if keyword is None:
                if not word.startswith("$"):
                    raise Fail(f"{path} line {number}: unparsed line {line.strip()!r}")
                keyword, body = word, []
                continue
            if word != "$end":
                body.append(word)
                continue
            if keyword == "$timescale":
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(body))
                if not match:
                    raise Fail(f"{path} line {number}: unparsed timescale {' '.join(body)}")
                unit_ns = int(match.group(1)) * UNITS[match.group(2)]
            elif keyword == "$scope":
                if len(body) < 2:
                    raise Fail(f"{path} line {number}: unparsed scope")
                stack.append(body[1])
            elif keyword == "$upscope":
                if not stack:
                    raise Fail(f"{path} line {number}: $upscope without a scope")
                stack.pop()
            elif keyword == "$var":
                if len(body) < 4 or not body[1].isdigit():
                    raise Fail(f"{path} line {number}: unparsed variable {' '.join(body)}")
                declared.add(body[2])
                design.declare(stack, body[0], body[2], int(body[1]), " ".join(body[3:]), number)
            elif keyword == "$enddefinitions":
                if unit_ns is None:
                    raise Fail(f"{path}: no timescale")
                return unit_ns, declared, number
            keyword = None
    raise Fail(f"{path}: cut short in its declarations")


def read_vcd(path, design):
    if not os.path.isfile(path):
        raise Fail(f"no value-change dump {path}")
    if os.path.getsize(path) == 0:
        raise Fail(f"{path} is empty")

    values = {}
    block = {}
    cycles = []
    rises = []
    steps = []
    step_now = None
    block_step = None
    current = None
    rise_time = None
    block_rise = False
    block_time = 0
    time = 0
    dumping = False
    closed = False
    closed_time = 0
    checked = False
    mode = None
    unknown_total = 0

    def flush():
        nonlocal current, rise_time, unknown_total
        if block_rise and dumping:
            if current is not None:
                cycles.append(current)
                rises.append(rise_time)
                steps.append(block_step)
            current = [0] * slots
            rise_time = block_time
        for ident, old in block.items():
            flips, unknown = toggles(old, values[ident])
            unknown_total += unknown
            if current is not None:
                current[design.registers[ident]] += flips
                current[-1] += unknown
        block.clear()

    with open(path, errors="replace") as handle:
        unit_ns, declared, number = read_header(handle, path, design)
        watched = set(design.parameters) | {design.clock}
        slots = len(design.groups) + 1
        for number, line in enumerate(handle, number + 1):
            tokens = line.split()
            while tokens:
                token = tokens.pop(0)
                first = token[0]
                if first == "#":
                    if not token[1:].isdigit():
                        raise Fail(f"{path} line {number}: unparsed time {token!r}")
                    flush()
                    block_rise = False
                    block_step = step_now
                    time = block_time = int(token[1:])
                    continue
                if mode == "comment":
                    if token == "$end":
                        mode = None
                    continue
                if first == "$":
                    if token == "$end":
                        if mode is None:
                            raise Fail(f"{path} line {number}: $end outside a block")
                        if not checked:
                            design.check(values)
                            checked = True
                        mode = None
                    elif token in ("$dumpvars", "$dumpall", "$dumpon"):
                        mode = "set"
                        if not dumping:
                            dumping, closed, current = True, False, None
                    elif token == "$dumpoff":
                        mode = "off"
                        flush()
                        if dumping:
                            closed, closed_time = True, time
                        dumping, current = False, None
                    elif token == "$comment":
                        mode = "comment"
                    else:
                        raise Fail(f"{path} line {number}: unparsed keyword {token!r}")
                    continue
                if first in "01xXzZ":
                    value, ident = first.lower(), token[1:]
                    if not ident:
                        raise Fail(f"{path} line {number}: unparsed change {token!r}")
                elif first in "bB":
                    if not tokens or not token[1:] or token[1:].strip("01xXzZ"):
                        raise Fail(f"{path} line {number}: unparsed change {line.strip()!r}")
                    value, ident = token[1:].lower(), tokens.pop(0)
                elif first in "rR":
                    if not tokens:
                        raise Fail(f"{path} line {number}: unparsed change {line.strip()!r}")
                    tokens.pop(0)
                    continue
                else:
                    raise Fail(f"{path} line {number}: unparsed line {line.strip()!r}")

                if mode == "off":
                    continue
                if ident == design.step:
                    step_now = value
                if ident in watched:
                    if ident == design.clock and mode is None and dumping and values.get(ident) == "0" \
                            and value == "1":
                        block_rise = True
                    values[ident] = value
                    continue
                if ident not in design.registers:
                    if ident not in declared:
                        raise Fail(f"{path} line {number}: change of an undeclared identifier {ident!r}")
                    continue
                value = extend(value, design.widths[ident])
                if mode == "set" or ident not in values:
                    block.pop(ident, None)
                elif ident not in block:
                    block[ident] = values[ident]
                values[ident] = value

    if mode is not None:
        raise Fail(f"{path}: cut short inside a {mode} block")
    flush()
    if dumping or not closed:
        raise Fail(f"{path}: no $dumpoff after the last $dumpon, so the file is cut short")
    if not cycles:
        raise Fail(f"{path}: the dump window holds no complete core cycle")
    counts = np.array(cycles, dtype=np.int64)
    if counts[:, :-1].sum() == 0:
        raise Fail(f"{path}: no register bit toggled in the dump window")
    return {
        "counts": counts[:, :-1],
        "unknown": counts[:, -1],
        "rises_ns": np.array(rises, dtype=np.float64) * unit_ns,
        "steps": [value if value in ("0", "1") else "x" for value in steps] if design.step else None,
        "unknown_total": unknown_total,
        "closed_ns": closed_time * unit_ns,
    }


# figures

def statistics(series, rises_ns):
    mean = float(series.mean())
    index = int(series.argmax())
    p99 = float(np.percentile(series, 99))
    return {
        "mean": mean,
        "max": float(series[index]),
        "max_cycle": index,
        "max_time_ns": round(float(rises_ns[index]), 3),
        "max_over_mean": float(series[index]) / mean if mean else None,
        "p99": p99,
        "p99_over_mean": p99 / mean if mean else None,
        "min": float(series.min()),
    }


def ratio(value):
    return "n/a" if value is None else f"{value:.4f}"


def step_runs(steps):
    runs = []
    for cycle, value in enumerate(steps):
        if value != "1":
            continue
        if runs and runs[-1][1] == cycle - 1:
            runs[-1][1] = cycle
        else:
            runs.append([cycle, cycle])
    return runs


def describe_runs(runs, offset=0):
    if not runs:
        return "none"
    return ", ".join(f"{first + offset} to {last + offset} ({last - first + 1})" for first, last in runs)


def write_outputs(level, trace, design, figures, arguments):
    os.makedirs(arguments.out, exist_ok=True)
    groups = design.groups
    counts = trace["counts"]
    unknown = trace["unknown"]
    rises_ns = trace["rises_ns"]
    totals = counts.sum(axis=1)
    order = sorted(range(len(groups)), key=lambda index: (groups[index] == "top", groups[index]))
    names = [groups[index] for index in order]

    steps = trace["steps"]
    with open(os.path.join(arguments.out, f"{level}_profile.tsv"), "w") as handle:
        handle.write("\t".join(["cycle", "time_ns"] + names + ["total", "unknown_bits"]
                               + (["step"] if steps else [])) + "\n")
        for cycle in range(len(counts)):
            row = [str(cycle), f"{rises_ns[cycle]:.3f}"] + [str(counts[cycle, index]) for index in order]
            row += [str(totals[cycle]), str(unknown[cycle])] + ([steps[cycle]] if steps else [])
            handle.write("\t".join(row) + "\n")

    result = {
        "level": level,
        "vcd": os.path.abspath(arguments.vcd),
        "log": os.path.abspath(arguments.log),
        "cycles": int(len(counts)),
        "first_rise_ns": round(float(rises_ns[0]), 3),
        "last_rise_ns": round(float(rises_ns[-1]), 3),
        "dump_closed_ns": round(trace["closed_ns"], 3),
        "bench": figures,
        "unknown_bits_in_cycles": int(unknown.sum()),
        "unknown_bits_in_dump": int(trace["unknown_total"]),
        "groups": {},
    }
    for index in order:
        entry = {"register_bits": design.bits[groups[index]]}
        entry.update(statistics(counts[:, index], rises_ns))
        entry["toggle_rate"] = entry["mean"] / entry["register_bits"]
        entry["share"] = entry["mean"] / float(totals.mean())
        result["groups"][groups[index]] = entry
    entry = {"register_bits": sum(design.bits.values())}
    entry.update(statistics(totals, rises_ns))
    entry["toggle_rate"] = entry["mean"] / entry["register_bits"]
    entry["share"] = 1.0
    result["total"] = entry
    # an unknown earlier value flips half of its bits on average
    result["total_half_unknown"] = statistics(totals + 0.5 * unknown, rises_ns)
    if steps:
        runs = step_runs(steps)
        result["steps"] = {
            "signal": arguments.step,
            "stepping_cycles": steps.count("1"),
            "unknown_cycles": steps.count("x"),
            "runs": [[first, last] for first, last in runs],
        }
    result["note"] = LOGIC_NOTE
    result["left_out"] = LEFT_OUT

    with open(os.path.join(arguments.out, f"{level}_summary.json"), "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")

    bench = result["bench"]
    lines = [f"Register-bit toggles of {level} by core cycle", ""]
    lines.append(f"dump: {result['vcd']}")
    lines.append(f"bench log: {result['log']}, BENCH PASS")
    lines.append(f"dump window: from {bench['dump_start_ns']:.3f} ns, closed at {result['dump_closed_ns']:.3f} ns")
    if "run_start_ns" in bench:
        lines.append(f"run window printed by the bench: {bench['run_start_ns']:.3f} to {bench['run_end_ns']:.3f} ns")
    if "steps" in bench:
        lines.append(f"bench: {bench['steps']} steps in {bench['core_cycles']} core cycles "
                     f"(step share {bench['step_share']:.4f}), {bench['ring_cycles']} ring cycles")
    lines.append(f"profiled: {result['cycles']} complete core cycles, rising edges "
                 f"{result['first_rise_ns']:.3f} to {result['last_rise_ns']:.3f} ns")
    lines.append(f"bit changes from or to an unknown value, not counted: {result['unknown_bits_in_cycles']} "
                 f"in the profiled cycles")
    if steps:
        lines.append(f"cycles that step ({arguments.step} high before the edge that ends the cycle): "
                     f"{result['steps']['stepping_cycles']}, in runs {describe_runs(step_runs(steps))}")
    lines.append("")
    lines.append("\t".join(["group", "bits", "mean", "rate", "share", "max", "max_cycle", "max_ns", "max/mean",
                            "p99", "p99/mean"]))
    for name, entry in list(result["groups"].items()) + [("total", result["total"])]:
        lines.append("\t".join([
            name, str(entry["register_bits"]), f"{entry['mean']:.1f}", f"{entry['toggle_rate']:.4f}",
            f"{entry['share']:.3f}", f"{entry['max']:.0f}", str(entry["max_cycle"]), f"{entry['max_time_ns']:.3f}",
            ratio(entry["max_over_mean"]), f"{entry['p99']:.1f}", ratio(entry["p99_over_mean"])]))
    lines.append("")
    lines.append(f"worst-cycle factor of {level} (max/mean of the total): {result['total']['max_over_mean']:.4f}, "
                 f"99th percentile over mean {result['total']['p99_over_mean']:.4f}")
    half = result["total_half_unknown"]
    lines.append(f"with each unknown bit change taken as half a toggle: max/mean {half['max_over_mean']:.4f}, "
                 f"p99/mean {half['p99_over_mean']:.4f}")
    lines.append("")
    lines.append(LOGIC_NOTE)
    lines.append("Not counted: " + "; ".join(LEFT_OUT) + ".")
    with open(os.path.join(arguments.out, f"{level}_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return result, lines


# step record and power window

TRACE_LINE = re.compile(r"^(\d+) rst (\S+) v (\S+) ")
CLOCK_LINE = re.compile(r"\bclk (\d+)\+(\d+) ps\b")


def read_profile_steps(path, lines):
    header = lines[0].split("\t")
    if "step" not in header or header[:2] != ["cycle", "time_ns"]:
        raise Fail(f"{path}: the profile has no step column")
    column = header.index("step")
    cycles, rises, steps = [], [], []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[column] not in ("0", "1", "x") or not fields[0].isdigit():
            raise Fail(f"{path} line {number}: unparsed row {line[:60]!r}")
        try:
            rises.append(float(fields[1]))
        except ValueError:
            raise Fail(f"{path} line {number}: unparsed time {fields[1]!r}")
        cycles.append(int(fields[0]))
        steps.append(fields[column])
    if not cycles:
        raise Fail(f"{path}: the profile holds no cycle")
    if cycles != list(range(cycles[0], cycles[0] + len(cycles))):
        raise Fail(f"{path}: the cycles are not consecutive")
    period = float(np.median(np.diff(rises))) if len(rises) > 1 else None
    if period is None or period <= 0:
        raise Fail(f"{path}: too few cycles to give the clock period")
    # the dump gives no falling edge, so the high phase is taken as half the period
    return {"kind": "dump profile", "first": cycles[0], "rises_ns": rises, "steps": steps,
            "period_ns": period, "high_ns": period / 2}


def read_trace_steps(path, lines):
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise Fail(f"{path}: the bench printed no verdict")
    if verdicts[-1] != "BENCH PASS" or len(set(verdicts)) != 1:
        raise Fail(f"{path}: the bench did not end with BENCH PASS ({verdicts[-1]})")
    clocks = [CLOCK_LINE.search(line) for line in lines if line.startswith("test ")]
    clocks = [match for match in clocks if match]
    if len(clocks) != 1:
        raise Fail(f"{path}: no single line that gives the clk phases")
    high_ps, low_ps = int(clocks[0].group(1)), int(clocks[0].group(2))
    resets, valids = {}, {}
    for number, line in enumerate(lines, 1):
        if not re.match(r"^\d+ rst ", line):
            continue
        match = TRACE_LINE.match(line)
        if not match or match.group(2) not in "01xz" or match.group(3) not in "01xz":
            raise Fail(f"{path} line {number}: unparsed trace line {line[:60]!r}")
        cycle = int(match.group(1))
        if cycle in resets:
            raise Fail(f"{path} line {number}: cycle {cycle} traced twice")
        resets[cycle], valids[cycle] = match.group(2), match.group(3)
    if not resets:
        raise Fail(f"{path}: no per-cycle trace lines; the run needs +trace")
    last = max(resets)
    if sorted(resets) != list(range(1, last + 1)):
        raise Fail(f"{path}: the trace lines do not cover cycles 1 to {last} one by one")
    # Line N is printed at the falling edge after rising edge N - 1 (counted
    # from 0) and shows what that edge sampled. The step then executes in
    # cycle N, from rising edge N, if the tile's registered reset was high at
    # edges N - 2 to N, which lines N - 1 to N + 1 show.
    steps = ["x"]
    for cycle in range(1, last + 1):
        around = [resets.get(cycle + offset, "x") for offset in (-1, 0, 1)]
        if valids[cycle] == "1" and around == ["1", "1", "1"]:
            steps.append("1")
        elif valids[cycle] == "0" or "0" in around:
            steps.append("0")
        else:
            steps.append("x")
    # the bench starts clk low, 1 ps after time zero
    rises = [(1 + low_ps + cycle * (high_ps + low_ps)) / 1000.0 for cycle in range(last + 1)]
    return {"kind": "bench trace", "first": 0, "rises_ns": rises, "steps": steps,
            "period_ns": (high_ps + low_ps) / 1000.0, "high_ns": high_ps / 1000.0}


def read_steps(path):
    if not os.path.isfile(path):
        raise Fail(f"no step record {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Fail(f"{path} is empty")
    if lines[0].startswith("cycle\t"):
        return read_profile_steps(path, lines)
    return read_trace_steps(path, lines)


def window_bounds(arguments):
    if arguments.window:
        bounds = arguments.window
        source = "the command line"
    else:
        if not os.path.isfile(arguments.window_config):
            raise Fail(f"no configuration {arguments.window_config}")
        with open(arguments.window_config, "rb") as handle:
            try:
                power = tomllib.load(handle).get("power", {})
            except tomllib.TOMLDecodeError as error:
                raise Fail(f"{arguments.window_config}: {error}")
        if "from_ns" not in power or "to_ns" not in power:
            raise Fail(f"{arguments.window_config}: [power] sets no from_ns and to_ns")
        bounds = [power["from_ns"], power["to_ns"]]
        source = f"[power] of {arguments.window_config}"
    values = []
    for bound in bounds:
        try:
            values.append(float(bound))
        except (TypeError, ValueError):
            raise Fail(f"window bound {bound!r} from {source} is not a time; a FIGURE name cannot be placed "
                       f"on the step record")
    if values[1] <= values[0]:
        raise Fail(f"window {values[0]} to {values[1]} ns is empty")
    return values[0], values[1], source


def check_window(record, start_ns, end_ns):
    rises = record["rises_ns"]
    steps = record["steps"]
    first = record["first"]
    period, high = record["period_ns"], record["high_ns"]
    tolerance = 0.0005
    for name, bound in (("from_ns", start_ns), ("to_ns", end_ns)):
        index = int(np.searchsorted(rises, bound + tolerance)) - 1
        if index < 0 or bound > rises[-1] + period:
            raise Fail(f"{name} {bound:.3f} lies outside the record, {rises[0]:.3f} to "
                       f"{rises[-1] + period:.3f} ns")
        offset = bound - rises[index]
        if offset < high + tolerance or offset > period - tolerance:
            raise Fail(f"{name} {bound:.3f} is not between a falling edge of clk and the next rising edge "
                       f"(the cycle from {rises[index]:.3f} ns falls at {rises[index] + high:.3f} ns), so the "
                       f"window does not hold whole cycles")
    # a change counts when it lies after from_ns and no later than to_ns
    inside = [index for index, rise in enumerate(rises) if start_ns < rise <= end_ns]
    if not inside:
        raise Fail(f"window {start_ns:.3f} to {end_ns:.3f} ns holds no rising edge of clk")
    lines = []
    low, high_index = inside[0], inside[-1]
    quiet = [index for index in inside if steps[index] != "1"]
    outside = [index for index in (low - 1, high_index + 1) if 0 <= index < len(steps) and steps[index] == "1"]
    if high_index + 1 >= len(steps):
        raise Fail(f"the record ends at cycle {high_index + first}, inside the window")
    summary = (f"cycles {low + first} to {high_index + first} ({len(inside)} cycles), rising edges of clk "
               f"{rises[low]:.3f} to {rises[high_index]:.3f} ns, {len(inside) * period:.3f} ns")
    lines.append(f"window {start_ns:.3f} to {end_ns:.3f} ns: {summary}")
    lines.append(f"stepping runs in the record: {describe_runs(step_runs(steps), first)}")
    if quiet:
        named = ", ".join(f"cycle {index + first} at {rises[index]:.3f} ns ({steps[index]})" for index in quiet[:5])
        raise WindowFail(lines, f"{len(quiet)} of {len(inside)} cycles in the window do not step: {named}"
                                f"{', ...' if len(quiet) > 5 else ''}")
    if outside:
        named = ", ".join(f"cycle {index + first} at {rises[index]:.3f} ns" for index in outside)
        raise WindowFail(lines, f"the window leaves out stepping {named}")
    lines.append(f"every cycle in the window steps, and cycles {low - 1 + first} and {high_index + 1 + first} "
                 f"do not")
    return lines


class WindowFail(Fail):
    def __init__(self, lines, message):
        super().__init__(message)
        self.lines = lines


def window_main(arguments):
    lines = []
    try:
        if not arguments.steps:
            raise Fail("--steps names no step record")
        start_ns, end_ns, source = window_bounds(arguments)
        record = read_steps(arguments.steps)
        lines.append(f"step record: {os.path.abspath(arguments.steps)} ({record['kind']})")
        lines.append(f"window from {source}")
        lines += check_window(record, start_ns, end_ns)
    except Fail as error:
        lines += getattr(error, "lines", [])
        lines.append(f"FAIL window: {error}")
        print("\n".join(lines))
        print("0 passed, 1 failed")
        sys.exit(1)
    lines.append("PASS window: the window holds exactly the stepping cycles")
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "window.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("1 passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(description="register-bit toggles by core cycle from a value-change dump, "
                                                 "or a power window checked against a per-cycle step record")
    parser.add_argument("--design", help="design description (JSON)")
    parser.add_argument("--vcd")
    parser.add_argument("--log", help="log of the bench run that wrote the dump")
    parser.add_argument("--out")
    parser.add_argument("--step", help="one-bit signal below the top, high in the cycles that step")
    window = parser.add_mutually_exclusive_group()
    window.add_argument("--window", nargs=2, metavar=("FROM_NS", "TO_NS"))
    window.add_argument("--window-config", help="configuration whose [power] gives from_ns and to_ns")
    parser.add_argument("--steps", help="step record: a profile with a step column, or a bench log with +trace")
    parser.add_argument("--scope", default="bench.dut", help="instance path of the design top in the dump")
    parser.add_argument("--group-by", action="append", default=[],
                        help="module whose instances under the top are groups (default: every child instance)")
    arguments = parser.parse_args()
    if arguments.window or arguments.window_config:
        window_main(arguments)
        return
    missing = [name for name in ("design", "vcd", "log", "out") if not getattr(arguments, name)]
    if missing:
        parser.error("a profile needs " + ", ".join(f"--{name}" for name in missing))

    level = "activity"
    try:
        if not os.path.isfile(arguments.design):
            raise Fail(f"no design description {arguments.design}")
        with open(arguments.design) as handle:
            description = json.load(handle)
        level = description["top"]
        root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
        modules = parse_rtl([os.path.join(root, path) for path in description["files"]])
        if level not in modules:
            raise Fail(f"the RTL holds no module {level}")
        figures = read_log(arguments.log, level)
        design = Design(modules, level, arguments.scope, set(arguments.group_by), arguments.step)
        trace = read_vcd(arguments.vcd, design)
        result, lines = write_outputs(level, trace, design, figures, arguments)
    except Fail as error:
        print(f"FAIL {level}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("\n".join(lines))
    print(f"PASS {level}: {result['cycles']} core cycles profiled")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
