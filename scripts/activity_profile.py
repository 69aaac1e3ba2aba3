#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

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
    def __init__(self, modules, top, scope, group_by):
        self.modules = modules
        self.top = top
        self.scope = scope.split(".")
        self.group_by = group_by
        self.clock = None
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


def write_outputs(level, trace, design, figures, arguments):
    os.makedirs(arguments.out, exist_ok=True)
    groups = design.groups
    counts = trace["counts"]
    unknown = trace["unknown"]
    rises_ns = trace["rises_ns"]
    totals = counts.sum(axis=1)
    order = sorted(range(len(groups)), key=lambda index: (groups[index] == "top", groups[index]))
    names = [groups[index] for index in order]

    with open(os.path.join(arguments.out, f"{level}_profile.tsv"), "w") as handle:
        handle.write("\t".join(["cycle", "time_ns"] + names + ["total", "unknown_bits"]) + "\n")
        for cycle in range(len(counts)):
            row = [str(cycle), f"{rises_ns[cycle]:.3f}"] + [str(counts[cycle, index]) for index in order]
            handle.write("\t".join(row + [str(totals[cycle]), str(unknown[cycle])]) + "\n")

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


def main():
    parser = argparse.ArgumentParser(description="register-bit toggles by core cycle from a value-change dump")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="log of the bench run that wrote the dump")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="bench.dut", help="instance path of the design top in the dump")
    parser.add_argument("--group-by", action="append", default=[],
                        help="module whose instances under the top are groups (default: every child instance)")
    arguments = parser.parse_args()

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
        design = Design(modules, level, arguments.scope, set(arguments.group_by))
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
