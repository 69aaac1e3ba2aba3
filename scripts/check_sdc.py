#!/usr/bin/env python3
import re
import sys

COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "group_path", "list", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units",
}


# Words in braces are literal in Tcl, so names such as {u_x[3]$_DFF_P_/CLK}
# are blanked before commands and variables are looked for.
def unbraced(line):
    kept = []
    depth = 0
    escaped = False
    for character in line:
        if escaped:
            escaped = False
            if depth == 0:
                kept.append(" ")
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}" and depth:
            depth -= 1
            if depth == 0:
                kept.append("{}")
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def statements(text):
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def check(path):
    faults = []
    try:
        text = open(path).read()
    except OSError as error:
        return [f"{path}: {error.strerror}"]
    commands = 0
    clocks = 0
    for number, line in statements(text):
        bare = unbraced(line)
        words = [bare.split()[0]] + re.findall(r"\[\s*([^\s\]]+)", bare)
        for word in words:
            if word not in COMMANDS:
                faults.append(f"{path}:{number}: {word} is no SDC command")
        if re.search(r"(^|[\s{\"])/", line):
            faults.append(f"{path}:{number}: names an absolute path")
        if "$" in bare:
            faults.append(f"{path}:{number}: reads a variable")
        if re.search(r"get_lib_cells\s+\{?(?!\*/)[^\s/{}]+/", line):
            faults.append(f"{path}:{number}: names the library of one corner")
        commands += 1
        clocks += words[0] == "create_clock"
    if commands == 0:
        faults.append(f"{path}: no commands")
    elif clocks == 0:
        faults.append(f"{path}: no create_clock")
    return faults


def main():
    passed = 0
    failed = 0
    for path in sys.argv[1:]:
        faults = check(path)
        for fault in faults[:10]:
            print(f"FAIL sdc {fault}")
        if faults:
            failed += 1
        else:
            passed += 1
            print(f"PASS sdc {path}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
