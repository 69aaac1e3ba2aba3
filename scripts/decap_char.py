#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

MASTER_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FILL_PREFIXES = {"decap": "DECAP", "filler": "FILLER", "tap": "TAPCELL"}


class InputError(Exception):
    pass


def flavour_of(master):
    match = MASTER_NAME.match(master)
    if not match:
        raise InputError(f"{master}: not an ASAP7 7.5-track cell name")
    return match.group(1)


def kind_of(master):
    for kind, prefix in FILL_PREFIXES.items():
        if master.startswith(prefix):
            return kind
    return "cell"


def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise InputError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                    macro = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read SIZE: {line.strip()}")
    if not macros:
        raise InputError(f"{path}: no MACRO found")
    return macros


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"{path}: LEF not found")
        macros.update(read_lef(path))
    return macros


def read_def_components(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: DEF not found")
    units = None
    die = None
    components = []
    expected = None
    statement = []
    section = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("COMPONENTS "):
                    expected = int(stripped.split()[1])
                    section = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                raise InputError(f"{path}:{number}: unplaced or unparsed component: {text[:120]}")
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if units is None or die is None or expected is None:
        raise InputError(f"{path}: UNITS, DIEAREA or COMPONENTS missing")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return {"units": units, "die": die, "components": components, "path": str(path)}


def read_skip_list(path):
    skipped = {}
    if path is None:
        return skipped
    if not path.is_file():
        raise InputError(f"{path}: skip list not found")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2 or not parts[1].strip():
                raise InputError(f"{path}:{number}: expected 'master<TAB>reason'")
            skipped[parts[0]] = parts[1].strip()
    return skipped


def logical_lines(path):
    lines = []
    with open(path) as netlist:
        for raw in netlist:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    return lines


def read_subckts(path):
    subckts = {}
    current = None
    for line in logical_lines(path):
        # extraction annotations ($X=, $layer= ...) are not SPICE syntax for the simulator
        line = re.sub(r"\s\$\S*", "", line).rstrip()
        words = line.split()
        if not words:
            continue
        head = words[0].lower()
        if head == ".subckt":
            current = {"name": words[1], "ports": words[2:], "body": []}
            subckts[words[1].lower()] = current
        elif head == ".ends":
            current = None
        elif current is not None:
            current["body"].append(line)
    if not subckts:
        raise InputError(f"{path}: no .subckt found")
    return subckts


def read_model_names(path):
    names = set()
    with open(path) as models:
        for line in models:
            words = line.split()
            if len(words) >= 3 and words[0].lower() == ".model":
                names.add(words[1].lower())
    if not names:
        raise InputError(f"{path}: no .model found")
    return names


def convert_subckt(subckt, models, where):
    body = []
    called = []
    for line in subckt["body"]:
        words = line.split()
        head = words[0][0].lower()
        if head == "*":
            continue
        if head == "m":
            if len(words) < 6:
                raise InputError(f"{where}: short device line: {line}")
            model = words[5].lower()
            if model not in models:
                raise InputError(f"{where}: model {words[5]} not in the model file")
            # BSIM-CMG has no W, the fin count sets the width
            params = [p for p in words[6:] if not p.lower().startswith("w=")]
            body.append(" ".join(["N" + words[0]] + words[1:6] + params))
        elif head in "rc":
            if len(words) != 4:
                raise InputError(f"{where}: unparsed element: {line}")
            body.append(line)
        elif head == "x":
            called.append(words[-1].lower())
            body.append(line)
        else:
            raise InputError(f"{where}: unparsed line: {line}")
    return body, called


def write_cell_copy(master, subckts, models, path):
    order = []
    pending = [master.lower()]
    while pending:
        name = pending.pop()
        if name in (n for n, _ in order):
            continue
        if name not in subckts:
            raise InputError(f"{master}: subckt {name} not in the kit netlist")
        body, called = convert_subckt(subckts[name], models, f"{master}/{subckts[name]['name']}")
        order.append((name, body))
        pending.extend(called)
    devices = sum(1 for _, body in order for line in body if line.startswith("N"))
    if devices == 0:
        raise InputError(f"{master}: no transistor in the kit netlist")
    with open(path, "w") as cell:
        for name, body in reversed(order):
            subckt = subckts[name]
            cell.write(f".subckt {subckt['name']} {' '.join(subckt['ports'])}\n")
            cell.write("\n".join(body) + "\n.ends\n\n")
    return subckts[master.lower()]["ports"], devices


def connections(master, ports, lef_pins, inputs_high):
    by_upper = {name.upper(): pin for name, pin in lef_pins.items()}
    if {p.upper() for p in ports} != set(by_upper):
        raise InputError(f"{master}: netlist ports {sorted(ports)} differ from LEF pins {sorted(lef_pins)}")
    nodes = []
    for port in ports:
        pin = by_upper[port.upper()]
        if pin["use"] == "POWER":
            nodes.append("vdd")
        elif pin["use"] == "GROUND":
            nodes.append("0")
        elif pin["direction"] == "INPUT":
            nodes.append("vdd" if inputs_high else "0")
        elif pin["direction"] == "OUTPUT":
            nodes.append(f"out_{port.lower()}")
        else:
            raise InputError(f"{master}: pin {port} is {pin['direction']} {pin['use']}")
    return nodes


def run_deck(deck, timeout):
    start = time.monotonic()
    env = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True,
                             text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        return {"error": f"timed out after {timeout} s"}, time.monotonic() - start
    seconds = time.monotonic() - start
    log = run.stdout + run.stderr
    deck.with_suffix(".log").write_text(log)
    results = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            try:
                results[words[1]] = float(words[2])
            except ValueError:
                return {"error": f"unparsed result: {line}"}, seconds
    problems = [line for line in log.splitlines()
                if re.search(r"\berror\b|singular|timestep too small|no convergence", line, re.I)]
    if run.returncode != 0 or problems:
        return {"error": f"exit {run.returncode}: {' / '.join(problems[:3])}"}, seconds
    wanted = ("i_op_a", "c_ac_f", "i_settled_a", "c_second_f", "c_third_f")
    missing = [name for name in wanted if name not in results or not math.isfinite(results[name])]
    if missing:
        return {"error": f"missing results {missing}"}, seconds
    return results, seconds


def check_result(results, tolerance):
    c_tran, c_second, c_ac = results["c_third_f"], results["c_second_f"], results["c_ac_f"]
    if c_tran <= 0:
        return f"non-positive capacitance {c_tran:.3e} F", None
    if abs(c_second - c_tran) > 0.01 * c_tran:
        return f"not settled, {c_second * 1e15:.4f} fF then {c_tran * 1e15:.4f} fF", None
    if abs(c_ac - c_tran) <= tolerance * c_tran:
        return None, "ok"
    # the ac analysis uses the dc operating point, which can sit in a state that power-up never reaches
    i_op, i_settled = -results["i_op_a"], -results["i_settled_a"]
    if abs(i_op - i_settled) <= 0.05 * max(abs(i_settled), 1e-12):
        return f"ac {c_ac * 1e15:.4f} fF and sine {c_tran * 1e15:.4f} fF disagree in the same state", None
    return None, f"op state differs ({i_op * 1e9:.2f} nA against {i_settled * 1e9:.2f} nA)"


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="Characterise the VDD-to-VSS capacitance of the standard cells "
                                                 "that placed layouts use, in ngspice.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="placed DEF (repeat)")
    parser.add_argument("--lef", action="append",
                        help="standard-cell LEF (repeat), default the platform's 7.5-track R, L and SL LEFs")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro placed in a DEF (repeat)")
    parser.add_argument("--netlists", type=Path, default=kit / "netlist",
                        help="folder with the kit's extracted cell netlists asap7sc7p5t_28_{R,L,SL}.sp")
    parser.add_argument("--models", type=Path, default=kit / "models" / "ngspice" / "7nm_TT.pm")
    parser.add_argument("--osdi", type=Path, default=kit / "models" / "osdi" / "bsimcmg.osdi")
    parser.add_argument("--template", type=Path, default=Path(__file__).with_name("decap_char.sp.in"))
    parser.add_argument("--skip", type=Path, help="masters not to simulate, 'master<TAB>reason' a line")
    parser.add_argument("--vdd", type=float, default=0.70)
    parser.add_argument("--temp", type=float, default=25.0)
    parser.add_argument("--freq", type=float, default=1e9, help="ac frequency in Hz")
    parser.add_argument("--ac", type=float, default=0.01, help="ac amplitude in V")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest relative difference between the ac analysis and the transient sine")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds per deck")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if shutil.which("ngspice") is None:
            raise InputError("ngspice not found on PATH")
        for path in (args.models, args.osdi, args.template):
            if not path.is_file():
                raise InputError(f"{path}: not found")
        lef_paths = args.lef or sorted(str(p) for p in (platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")
                                       if "SRAM" not in p.name)
        cells = read_lefs(lef_paths)
        macros = read_lefs(args.macro_lef) if args.macro_lef else {}
        skipped = read_skip_list(args.skip)

        usage = Counter()
        for path in args.defs:
            layout = read_def_components(path)
            for _, master, *_ in layout["components"]:
                usage[master] += 1
            unknown = sorted({m for _, m, *_ in layout["components"]} - set(cells) - set(macros))
            if unknown:
                raise InputError(f"{path}: masters in neither the cell nor the macro LEFs: {', '.join(unknown)}")

        masters = sorted(m for m in usage if m in cells and kind_of(m) in ("decap", "cell"))
        models = read_model_names(args.models)
        template = args.template.read_text()
    except InputError as error:
        sys.exit(f"decap_char: {error}")

    decks_dir = args.out / "decks"
    cells_dir = args.out / "cells"
    decks_dir.mkdir(parents=True, exist_ok=True)
    cells_dir.mkdir(parents=True, exist_ok=True)
    # ngspice runs two threads unless told otherwise
    (decks_dir / ".spiceinit").write_text(f"osdi {args.osdi}\nset num_threads=1\n")

    # run-time cell copies and decks
    period = 1.0 / args.freq
    sine_at = 2e-9
    netlists = {}
    jobs = []
    failures = {}
    for master in masters:
        if master in skipped:
            continue
        try:
            flavour = flavour_of(master)
            if flavour not in netlists:
                source = args.netlists / f"asap7sc7p5t_28_{flavour}.sp"
                if not source.is_file():
                    raise InputError(f"{source}: not found")
                netlists[flavour] = read_subckts(source)
            cell_path = cells_dir / f"{master}.sp"
            ports, _ = write_cell_copy(master, netlists[flavour], models, cell_path)
            states = [False] if kind_of(master) == "decap" else [False, True]
            for high in states:
                suffix = "" if kind_of(master) == "decap" else ("_in1" if high else "_in0")
                deck = decks_dir / f"{master}{suffix}.sp"
                inputs = "none" if kind_of(master) == "decap" else ("at VDD" if high else "at VSS")
                settings = {"vdd": args.vdd, "temp": args.temp, "ac": args.ac, "freq": args.freq, "ramp": 100e-12,
                            "sine_at": sine_at, "settled_from": sine_at - 200e-12, "period": period,
                            "second_from": sine_at + period, "second_to": sine_at + 2 * period,
                            "tstop": sine_at + 3 * period, "tstep": min(1e-12, period / 500)}
                deck.write_text(template.format(
                    master=master, inputs=inputs, models=args.models,
                    cell=os.path.relpath(cell_path, decks_dir),
                    ports=" ".join(connections(master, ports, cells[master]["pins"], high)),
                    **{name: f"{value:.6g}" for name, value in settings.items()}))
                jobs.append((master, high, deck))
        except InputError as error:
            failures[master] = str(error)

    results = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, deck, args.timeout): (master, high, deck) for master, high, deck in jobs}
        for future in concurrent.futures.as_completed(futures):
            master, high, deck = futures[future]
            values, seconds = future.result()
            if "error" in values:
                problem, note = values["error"], "error"
            else:
                problem, note = check_result(values, args.tolerance)
            if problem:
                failures[master] = f"{deck.name}: {problem}"
            results[(master, high)] = (values, seconds, deck, problem or note)
    elapsed = time.monotonic() - started

    # every deck, with the cross-check
    with open(args.out / "char_runs.tsv", "w") as table:
        table.write("deck\tmaster\tinputs\tc_sine_fF\tc_sine_second_fF\tc_ac_fF\ti_op_nA\ti_settled_nA\t"
                    "seconds\tcheck\n")
        for (master, high), (values, seconds, deck, note) in sorted(results.items()):
            numbers = ["error"] * 5
            if "error" not in values:
                numbers = [f"{values[name] * 1e15:.5f}" for name in ("c_third_f", "c_second_f", "c_ac_f")]
                numbers += [f"{-values[name] * 1e9:.4f}" for name in ("i_op_a", "i_settled_a")]
            inputs = "none" if kind_of(master) == "decap" else ("high" if high else "low")
            table.write("\t".join([deck.name, master, inputs, *numbers,
                                   f"{seconds:.2f}", note]) + "\n")

    def value(master, high):
        values, _, deck, _ = results[(master, high)]
        return values["c_third_f"] * 1e15, values["c_ac_f"] * 1e15, deck.name

    good = [m for m in masters if m not in failures and m not in skipped]
    with open(args.out / "decap_caps.tsv", "w") as table:
        table.write("master\tflavour\tcapacitance_fF\tc_ac_fF\tdeck\n")
        for master in good:
            if kind_of(master) == "decap":
                c_sine, c_ac, deck = value(master, False)
                table.write(f"{master}\t{flavour_of(master)}\t{c_sine:.4f}\t{c_ac:.4f}\tdecks/{deck}\n")
    with open(args.out / "cell_caps.tsv", "w") as table:
        table.write("master\tc_inputs_low_fF\tc_inputs_high_fF\tc_mean_fF\tarea_um2\n")
        for master in good:
            if kind_of(master) == "cell":
                low, high = value(master, False)[0], value(master, True)[0]
                width, height = cells[master]["size"]
                table.write(f"{master}\t{low:.4f}\t{high:.4f}\t{(low + high) / 2:.4f}\t{width * height:.5f}\n")
    with open(args.out / "skipped.tsv", "w") as table:
        table.write("master\treason\n")
        for master in masters:
            if master in skipped:
                table.write(f"{master}\t{skipped[master]}\n")

    version = subprocess.run(["ngspice", "--version"], capture_output=True, text=True).stdout.split("\n")
    version = next((line.strip("* ") for line in version if "ngspice-" in line), "ngspice version unknown")
    flagged = [(deck.name, note) for (_, _, deck, note) in results.values() if note not in ("ok", "error")]
    report = [f"{version}, OSDI BSIM-CMG from {args.osdi}, models {args.models}",
              f"{len(jobs)} decks for {len(masters)} masters, {len(good)} characterised, {len(skipped)} skipped "
              f"by list, {len(failures)} failed, {elapsed:.0f} s with {args.jobs} ngspice processes",
              f"VDD {args.vdd} V DC with a {args.ac * 1e3:g} mV sine at {args.freq / 1e9:g} GHz after power-up, "
              f"{args.temp:g} C, C = Im(I)/(2 pi f V) over the third cycle; ac analysis at the op as cross-check",
              *(f"cross-check not used for {name}: {note}" for name, note in sorted(flagged))]
    (args.out / "char_summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(f"decap_char: {line}" for line in report))
    unlisted = {m: reason for m, reason in failures.items() if m not in skipped}
    if unlisted:
        for master, reason in sorted(unlisted.items()):
            print(f"decap_char: {master}: {reason}", file=sys.stderr)
        sys.exit(f"decap_char: {len(unlisted)} masters failed and are not in the skip list")


if __name__ == "__main__":
    main()
