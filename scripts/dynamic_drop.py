#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import argparse
import json
import re
import resource
import sys
import time
from pathlib import Path

import numpy as np
import pandas as pd
import scipy.sparse as sp
import scipy.sparse.linalg as spla

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import supply_mesh as mesh_tools
from supply_mesh import InputError, require

VOLTS = mesh_tools.VDD_VOLTS
PERIOD_PS = 943.0
STEPS = 95
STEP_PS = PERIOD_PS / STEPS
BUDGET_MV = 0.07 * VOLTS * 1e3
SRAM_POWER_W = mesh_tools.SRAM_POWER_W
# Neither the SRAM model nor its timing-only Liberty splits the 3 mW, so a tenth is taken
# as steady and the rest as the read charge, drawn from the clock arrival over a pulse
# shorter than the Liberty's 218 ps clock-to-output, which errs towards a higher peak.
SRAM_STEADY_SHARE = 0.1
SRAM_PULSE_PS = 100.0
SETTLED_MV = 0.01
MAX_CYCLES = 30
TIMES_COLUMNS = ["instance", "cell", "kind", "clock", "t_first_ps", "t_last_ps", "slew_ps"]


def log(message):
    print(message, flush=True)


def region(text, count):
    values = [float(v) for v in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"expected {count} comma-separated numbers")
    return values


# inputs

def read_times(level):
    path = require(mesh_tools.work() / "times" / f"{level}.tsv")
    frame = pd.read_csv(path, sep="\t", dtype={"clock": str, "state": str}, keep_default_na=False)
    missing = [c for c in TIMES_COLUMNS + ["state"] if c not in frame.columns]
    if missing or frame.empty:
        raise InputError(f"{path}: no rows" if not missing else f"{path}: missing columns {missing}")
    timed = frame["state"] == "timed"
    for column in ("t_first_ps", "t_last_ps", "slew_ps"):
        values = pd.to_numeric(frame[column].where(timed, "nan"), errors="coerce")
        if values[timed].isna().any():
            raise InputError(f"{path}: unparsed {column} in a timed row")
        frame[column] = values.astype(float)
    bad_kind = set(frame["kind"]) - {"clock", "gate", "register", "macro", "logic"}
    if bad_kind:
        raise InputError(f"{path}: unknown kinds {sorted(bad_kind)}")
    return frame.set_index("instance"), path


def read_caps():
    decap_path = require(mesh_tools.work() / "decap" / "decap_caps.tsv")
    cell_path = require(mesh_tools.work() / "decap" / "cell_caps.tsv")
    decaps = pd.read_csv(decap_path, sep="\t")
    cells = pd.read_csv(cell_path, sep="\t")
    if "capacitance_fF" not in decaps or "c_mean_fF" not in cells or decaps.empty or cells.empty:
        raise InputError("capacitance tables without capacitance_fF or c_mean_fF")
    caps = dict(zip(cells["master"], pd.to_numeric(cells["c_mean_fF"], errors="raise")))
    caps.update(dict(zip(decaps["master"], pd.to_numeric(decaps["capacitance_fF"], errors="raise"))))
    return caps, (decap_path, cell_path)


def cell_areas():
    areas = {}
    for path in sorted((mesh_tools.platform_dir() / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def capacitance_of(masters, caps, areas):
    # fill and tap cells hold no devices between the rails; a master without a characterised
    # value takes the mean of the same cell in its other threshold flavours, or failing that
    # the capacitance per area of its characterised family
    result, substituted = {}, {}
    for master in sorted(set(masters)):
        if master in caps:
            result[master] = caps[master]
            continue
        if master.startswith(("FILLER", "TAPCELL")):
            result[master] = 0.0
            continue
        stem = master.rsplit("_", 1)[0]
        others = [m for m in caps if m.rsplit("_", 1)[0] == stem]
        if others:
            result[master] = float(np.mean([caps[m] for m in others]))
            substituted[master] = f"mean of {', '.join(sorted(others))}"
            continue
        family = re.sub(r"\d*x[\dp]+_.*", "", master)
        members = [m for m in caps if re.sub(r"\d*x[\dp]+_.*", "", m) == family and m in areas]
        if not members or master not in areas:
            raise InputError(f"no characterised capacitance for {master} or its family")
        density = float(np.mean([caps[m] / areas[m] for m in members]))
        result[master] = density * areas[master]
        substituted[master] = f"{density:.2f} fF/um2 of {', '.join(sorted(members))} times its area"
    return result, substituted


def read_activity(level):
    path = require(mesh_tools.work() / "activity" / f"{level}_summary.json")
    summary = json.loads(path.read_text())
    try:
        total = float(summary["total"]["max_over_mean"])
        groups = {name: (float(g["max_over_mean"]), int(g["register_bits"])) for name, g in summary["groups"].items()}
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: unparsed activity summary ({error})")
    bits = sum(b for _, b in groups.values())
    factors = {name: f for name, (f, b) in groups.items() if name != "top"}
    # cells outside every named group take the top group's ratio only where that group is a
    # real share of the registers, because a group of a bit or two gives a meaningless ratio
    outside = total
    if "top" in groups and groups["top"][1] >= 0.01 * bits:
        outside = groups["top"][0]
    return factors, outside, total, path


def group_factor(name, factors, outside):
    for group, factor in factors.items():
        if name.startswith(group + "."):
            return factor, group
    return outside, "other"


def load_mesh(level, net):
    path = require(mesh_tools.work() / "drop" / "mesh" / f"{level}_{net}.npz")
    run = mesh_tools.run_name(level)
    for source in (mesh_tools.run_dir(level) / "ir" / f"{net}.current.csv",
                   mesh_tools.run_dir(level) / "layout" / "final.def"):
        if require(source).stat().st_mtime > path.stat().st_mtime:
            raise InputError(f"{path} is older than {source}; rebuild it with scripts/supply_mesh.py")
    data = dict(np.load(path))
    if str(data["run"]) != run:
        raise InputError(f"{path} was built from run {data['run']}, not {run}")
    nodes = len(data["node_x"])
    data["nodes"] = nodes
    data["tap"] = sp.csr_matrix((data["tap_data"], data["tap_indices"], data["tap_indptr"]),
                                shape=tuple(data["tap_shape"]))
    return data


# mesh matrices

def conductance(data):
    n = data["nodes"]
    a, b, g = data["node0"], data["node1"], data["conductance"]
    return sp.coo_matrix((np.r_[g, g, -g, -g], (np.r_[a, b, a, b], np.r_[a, b, b, a])), shape=(n, n)).tocsr()


def macro_spread(data):
    # share of each macro's current at the nodes tied to it, from the static solution
    n = data["nodes"]
    drop = data["static_drop"]
    flow = mesh_tools.TERM_SIEMENS * (drop[data["term_a"]] - drop[data["term_b"]])
    spread = {}
    for name, term in zip(data["macros"], data["macro_term"]):
        mine = data["term_a"] == term
        share = np.clip(flow[mine], 0, None)
        if share.sum() <= 0:
            raise InputError(f"macro {name} carries no static current")
        spread[str(name)] = (data["term_b"][mine], share / share.sum())
    pins, start = {}, 0
    for name, count in zip(data["macros"], data["macro_pin_count"]):
        pins[str(name)] = data["macro_pin_nodes"][start:start + count]
        start += count
    return spread, pins


# charges

def deposit(first, last, width, charge):
    # charge of rectangular pulses over the periodic step grid, in coulomb per step
    start = np.mod(first, PERIOD_PS)
    end = start + width
    edges = np.arange(0, 3 * STEPS + 1) * STEP_PS
    share = (np.clip((edges[None, :] - start[:, None]) / width[:, None], 0, 1))
    per_step = np.diff(share, axis=1) * charge[:, None]
    return per_step.reshape(len(first), 3, STEPS).sum(axis=1)


def pulse_bounds(first, last, slew):
    width = np.maximum(last - first, np.maximum(slew, 1.0))
    middle = (first + last) / 2
    return middle - width / 2, width


def instance_currents(level, names, times, power, factors, outside, scales=(), positions=None,
                      scale_register_internal=False):
    count = len(names)
    total = power["total_w"].to_numpy()
    dynamic = (power["internal_w"] + power["switching_w"]).to_numpy()
    leakage = power["leakage_w"].to_numpy()
    steady = leakage / VOLTS
    charge_waves = np.zeros((count, STEPS))
    kinds = np.array(["none"] * count, dtype=object)
    charges = np.zeros(count)
    factor_used = np.ones(count)

    rows = times.reindex(names)
    timed = (rows["state"] == "timed").to_numpy() & (rows["clock"] == "clk").to_numpy()
    kinds[:] = rows["kind"].fillna("none").to_numpy()
    is_macro = kinds == "macro"
    quiet = ~timed & ~is_macro
    steady[quiet] += dynamic[quiet] / VOLTS

    cells = timed & ~is_macro
    factor = np.ones(count)
    for index in np.flatnonzero(cells):
        if kinds[index] in ("register", "logic"):
            factor[index] = group_factor(names[index], factors, outside)[0]
    # a register's internal power is mostly its clock pin, drawn in every cycle, so only its
    # output switching takes the worst-cycle ratio; scaling all of it made the rarely toggling
    # synchronizers of a quiet group draw 28 times their clock charge
    internal = power["internal_w"].to_numpy()
    scaled = dynamic * factor
    if not scale_register_internal:
        registers = kinds == "register"
        scaled[registers] = internal[registers] + (dynamic[registers] - internal[registers]) * factor[registers]
    charge = scaled * PERIOD_PS * 1e-12 / VOLTS
    for x0, y0, x1, y1, scale in scales:
        inside = (positions[:, 0] >= x0) & (positions[:, 0] <= x1) & (positions[:, 1] >= y0) & (positions[:, 1] <= y1)
        charge[inside & cells] *= scale
        log(f"charge scaled by {scale} for {int((inside & cells).sum())} cells in {(x0, y0, x1, y1)}")
    charges[cells] = charge[cells]
    factor_used[cells] = factor[cells]

    first = rows["t_first_ps"].to_numpy(float, na_value=0.0)
    last = rows["t_last_ps"].to_numpy(float, na_value=0.0)
    slew = rows["slew_ps"].to_numpy(float, na_value=0.0)
    both_edges = cells & np.isin(kinds, ["clock", "gate"])
    one_edge = cells & ~both_edges
    start, width = pulse_bounds(first, last, slew)
    if one_edge.any():
        charge_waves[one_edge] = deposit(start[one_edge], None, width[one_edge], charge[one_edge])
    if both_edges.any():
        half = charge[both_edges] / 2
        charge_waves[both_edges] = (deposit(start[both_edges], None, width[both_edges], half)
                                    + deposit(start[both_edges] + PERIOD_PS / 2, None, width[both_edges], half))
    currents = charge_waves / (STEP_PS * 1e-12) + steady[:, None]
    static = total / VOLTS
    return currents, static, kinds, charges, factor_used


# transient

class Network:
    pass


def build_network(vdd, vss, names, capacitance, macro_rows=None):
    net = Network()
    nv, ns = vdd["nodes"], vss["nodes"]
    size = nv + ns
    order = pd.Index([str(n) for n in vss["instances"]]).get_indexer(names)
    if (order < 0).any():
        raise InputError("instances with a VDD pin but no VSS pin")
    tap_v = vdd["tap"][:, :nv].tolil()
    tap_s = vss["tap"][order][:, :ns].tolil()
    for row, (nodes_v, share_v, nodes_s, share_s) in (macro_rows or {}).items():
        tap_v[row, nodes_v] = share_v
        tap_s[row, nodes_s] = share_s
    both = sp.hstack([tap_v.tocsr(), tap_s.tocsr()]).tocsr()
    matrix = sp.block_diag([conductance(vdd), conductance(vss)]).tocsr()
    coupling = (both.T @ sp.diags(capacitance) @ both).tocsr()
    fixed = np.zeros(size, bool)
    fixed[vdd["sources"]] = True
    fixed[nv + vss["sources"]] = True
    free = np.flatnonzero(~fixed)
    net.nv, net.ns, net.size, net.free = nv, ns, size, free
    net.conductance = matrix[free][:, free].tocsc()
    net.coupling = coupling[free][:, free].tocsr()
    net.load = both.T.tocsr()[free]
    net.pins = both[:, free].tocsr()
    sources = np.flatnonzero(fixed[:nv])
    source_edges = np.isin(vdd["node0"], sources) ^ np.isin(vdd["node1"], sources)
    far = np.where(np.isin(vdd["node0"][source_edges], sources), vdd["node1"][source_edges], vdd["node0"][source_edges])
    into = np.bincount(far, weights=vdd["conductance"][source_edges], minlength=size)
    net.source_row = into[free]
    return net


def extra_loads(net, spread_v, spread_s, macro_names, macro_currents):
    # macros are current sources between their VDD and VSS pin nodes
    rows, cols, vals = [], [], []
    position = np.full(net.size, -1)
    position[net.free] = np.arange(len(net.free))
    for column, name in enumerate(macro_names):
        for offset, (nodes, share) in ((0, spread_v[name]), (net.nv, spread_s[name])):
            where = position[offset + nodes]
            if (where < 0).any():
                raise InputError(f"macro {name} is tied to a supply source node")
            rows.extend(where), cols.extend([column] * len(where)), vals.extend(share)
    return sp.csr_matrix((vals, (rows, cols)), shape=(len(net.free), len(macro_names)))


def transient(net, currents, macro_load=None, macro_currents=None, watch=None, record=False, keep=False):
    started = time.time()
    system = (net.conductance + net.coupling / (STEP_PS * 1e-12)).tocsc()
    factor = spla.splu(system, permc_spec="COLAMD")
    static_factor = spla.splu(net.conductance, permc_spec="COLAMD")
    log(f"  factorised {system.shape[0]} unknowns in {time.time() - started:.1f} s")

    def load(step):
        vector = net.load @ currents[:, step]
        if macro_load is not None:
            vector = vector + macro_load @ macro_currents[:, step]
        return vector

    average = net.load @ currents.mean(axis=1)
    if macro_load is not None:
        average = average + macro_load @ macro_currents.mean(axis=1)
    state = static_factor.solve(average)
    history = net.coupling / (STEP_PS * 1e-12)
    previous_worst = None
    for cycle in range(1, MAX_CYCLES + 1):
        worst = np.full(net.pins.shape[0], -np.inf)
        worst_step = np.zeros(net.pins.shape[0], int)
        source_current = np.zeros(STEPS)
        watched = {name: np.zeros(STEPS) for name in (watch or {})}
        kept = {}
        state_sum = np.zeros_like(state)
        waves = np.zeros((net.pins.shape[0], STEPS), np.float32) if record else None
        for step in range(STEPS):
            state = factor.solve(history @ state + load(step))
            state_sum += state
            total = net.pins @ state
            if record:
                waves[:, step] = total
            better = total > worst
            worst[better] = total[better]
            worst_step[better] = step
            source_current[step] = net.source_row @ state
            for name, (vdd_nodes, vss_nodes) in (watch or {}).items():
                value = state[vdd_nodes].max() + state[vss_nodes].max()
                # the state of each macro's worst step, for the split of its drop
                if keep and (step == 0 or value > watched[name][:step].max()):
                    kept[name] = state.copy()
                watched[name][step] = value
        change = np.inf if previous_worst is None else np.abs(worst - previous_worst).max() * 1e3
        log(f"  cycle {cycle}: worst at any pin {worst.max() * 1e3:.3f} mV, change from the cycle before {change:.4f} mV "
            f"({time.time() - started:.0f} s)")
        if cycle >= 3 and change < SETTLED_MV:
            break
        previous_worst = worst
    else:
        raise RuntimeError(f"the cycle did not repeat within {MAX_CYCLES} cycles")
    return {"worst": worst, "worst_step": worst_step, "source_current": source_current, "watched": watched,
            "waves": waves, "kept_states": kept, "mean_state": state_sum / STEPS,
            "cycles": cycle, "change_mv": change, "static_factor": static_factor}


# reports

def ten_worst(frame, charges, spread_um=5.0, near_um=3.0):
    ordered = frame.sort_values("worst_mv", ascending=False)
    chosen = []
    for _, row in ordered.iterrows():
        if all(np.hypot(row.x_um - c.x_um, row.y_um - c.y_um) > spread_um for c in chosen):
            chosen.append(row)
        if len(chosen) == 10:
            break
    places = []
    for row in chosen:
        near = charges[np.hypot(charges.x_um - row.x_um, charges.y_um - row.y_um) <= near_um]
        near = near.sort_values("charge_fc", ascending=False).head(3)
        places.append({"instance": row.instance, "cell": row.cell, "x_um": row.x_um, "y_um": row.y_um,
                       "worst_mv": row.worst_mv, "worst_time_ps": row.worst_time_ps,
                       "largest_charges": [{"instance": r.instance, "cell": r.cell, "kind": r.kind,
                                            "charge_fc": r.charge_fc} for r in near.itertuples()]})
    return places


def draw_map(path, values, extent, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    bins_x = int(np.ceil(extent[0] / 5.0))
    bins_y = int(np.ceil(extent[1] / 5.0))
    grid = np.full((bins_y, bins_x), np.nan)
    ix = np.clip((values[:, 0] // 5).astype(int), 0, bins_x - 1)
    iy = np.clip((values[:, 1] // 5).astype(int), 0, bins_y - 1)
    for x, y, v in zip(ix, iy, values[:, 2]):
        if not v <= grid[y, x]:
            grid[y, x] = v
    figure, axes = plt.subplots(figsize=(10, 10 * extent[1] / extent[0] + 1.2))
    image = axes.imshow(grid, origin="lower", extent=(0, bins_x * 5, 0, bins_y * 5), cmap="inferno", aspect="equal")
    figure.colorbar(image, ax=axes, label="worst VDD drop + VSS bounce per 5 um region (mV)", shrink=0.8)
    axes.set_xlim(0, extent[0])
    axes.set_ylim(0, extent[1])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    figure.tight_layout()
    figure.savefig(path, dpi=110)
    plt.close(figure)


def run_level(level, args, out, tile_result=None, keep=False):
    # keep holds the solution at each macro's worst step and leaves the cell table unwritten
    started = time.time()
    run = mesh_tools.run_name(level)
    times, times_path = read_times(level)
    caps, caps_paths = read_caps()
    factors, outside, level_factor, activity_path = read_activity(level)
    power_path = mesh_tools.run_dir(level) / "power" / "instances.tsv"
    power = mesh_tools.read_instance_power(power_path).set_index("instance")
    vdd, vss = load_mesh(level, "VDD"), load_mesh(level, "VSS")
    log(f"{level}: run {run}, {vdd['nodes']} VDD and {vss['nodes']} VSS nodes")

    names = [str(n) for n in vdd["instances"]]
    missing = [n for n in names if n not in power.index]
    if missing:
        raise InputError(f"{level}: no power for {len(missing)} instances, first {missing[:3]}")
    power = power.loc[names]
    masters = power["cell"].to_numpy()
    positions = np.column_stack([vdd["pin_x"], vdd["pin_y"]])
    macro_names = [str(n) for n in vdd["macros"]]
    is_macro = np.isin(names, macro_names)
    timed_missing = [n for n in names if n not in times.index and (power.loc[n, "internal_w"] + power.loc[n, "switching_w"]) > 0]
    if timed_missing:
        raise InputError(f"{level}: {len(timed_missing)} switching instances have no row in {times_path}, "
                         f"first {timed_missing[:3]}")

    capacitance_table, substituted = capacitance_of(masters[~is_macro], caps, cell_areas())
    capacitance = np.array([0.0 if m else capacitance_table[c] for c, m in zip(masters, is_macro)]) * 1e-15
    if args.remove_decap:
        x0, y0, x1, y1 = args.remove_decap
        inside = ((positions[:, 0] >= x0) & (positions[:, 0] <= x1) & (positions[:, 1] >= y0) & (positions[:, 1] <= y1)
                  & np.char.startswith(masters.astype(str), "DECAP"))
        capacitance[inside] = 0.0
        log(f"decap capacitance removed from {int(inside.sum())} cells in {args.remove_decap}")

    currents, static, kinds, charges, factor_used = instance_currents(
        level, names, times, power, factors, outside, args.scale_charge or (), positions,
        args.scale_register_internal)
    currents[is_macro] = 0.0
    static[is_macro] = 0.0

    # a tile copy is its current profile with the tile's own capacitance across its pins, the
    # Norton form of the tile's mesh seen from the top; the tile's mesh resistance in series with
    # that capacitance is left out
    macro_rows = {}
    if macro_names:
        spread_v, pins_v = macro_spread(vdd)
        spread_s, pins_s = macro_spread(vss)
        for name in macro_names:
            row = names.index(name)
            macro_rows[row] = (*spread_v[name], *spread_s[name])
            if power.loc[name, "cell"] == "nx_tile" and tile_result is not None:
                capacitance[row] = tile_result["capacitance_pf"] * 1e-12 * args.tile_capacitance_scale
    net = build_network(vdd, vss, names, capacitance, macro_rows)
    macro_load, macro_currents, watch, arrivals = None, None, {}, {}
    macro_static = np.zeros(len(macro_names))
    if macro_names:
        macro_load = extra_loads(net, spread_v, spread_s, macro_names, None)
        macro_currents = np.zeros((len(macro_names), STEPS))
        position = np.full(net.size, -1)
        position[net.free] = np.arange(len(net.free))
        for column, name in enumerate(macro_names):
            row = times.loc[name] if name in times.index else None
            if row is None or row["state"] != "timed":
                raise InputError(f"{level}: macro {name} has no clock arrival in {times_path}")
            arrival = (float(row["t_first_ps"]) + float(row["t_last_ps"])) / 2
            master = power.loc[name, "cell"]
            if master == "nx_tile":
                arrival += args.tile_clock_shift.get(name, 0.0)
            arrivals[name] = arrival
            own = (power.loc[name, "internal_w"] + power.loc[name, "switching_w"]) * PERIOD_PS * 1e-12 / VOLTS
            pin_window = deposit(np.array([float(row["t_first_ps"])]), None,
                                 np.array([max(float(row["t_last_ps"]) - float(row["t_first_ps"]), float(row["slew_ps"]), 1.0)]),
                                 np.array([own]))[0] / (STEP_PS * 1e-12)
            if master == "nx_tile":
                if tile_result is None:
                    raise InputError(f"{level}: the tile's current profile is needed for {name}")
                profile = shift_profile(tile_result["source_current"], arrival)
                macro_currents[column] = profile + pin_window + power.loc[name, "leakage_w"] / VOLTS
                macro_static[column] = mesh_tools.tile_power_w() / VOLTS
            elif master == "fakeram_256x128":
                read = (1 - SRAM_STEADY_SHARE) * SRAM_POWER_W * PERIOD_PS * 1e-12 / VOLTS
                pulse = deposit(np.array([arrival]), None, np.array([args.sram_pulse_ps]), np.array([read]))[0]
                macro_currents[column] = (pulse / (STEP_PS * 1e-12) + SRAM_STEADY_SHARE * SRAM_POWER_W / VOLTS
                                          + pin_window + power.loc[name, "leakage_w"] / VOLTS)
                macro_static[column] = SRAM_POWER_W / VOLTS
            else:
                raise InputError(f"{level}: no current model for macro master {master}")
            macro_static[column] += power.loc[name, "total_w"] / VOLTS
            watch[name] = (position[pins_v[name]], position[net.nv + pins_s[name]])
            if (watch[name][0] < 0).any() or (watch[name][1] < 0).any():
                watch[name] = (watch[name][0][watch[name][0] >= 0], watch[name][1][watch[name][1] >= 0])

    log(f"{level}: {int((charges > 0).sum())} switching cells, charge per cycle {charges.sum() * 1e12:.3f} pC, "
        f"average current {currents.mean(axis=1).sum() * 1e3:.3f} mA plus macros "
        f"{0 if macro_currents is None else macro_currents.mean(axis=1).sum() * 1e3:.3f} mA, "
        f"capacitance {capacitance[~is_macro].sum() * 1e12:.2f} pF of cells and {capacitance[is_macro].sum() * 1e12:.2f} pF of tiles")
    result = transient(net, currents, macro_load, macro_currents, watch, record=level == "nx_tile", keep=keep)

    static_load = net.load @ static
    if macro_load is not None:
        static_load = static_load + macro_load @ macro_static
    static_pins = net.pins @ result["static_factor"].solve(static_load)

    frame = pd.DataFrame({
        "instance": names, "cell": masters, "x_um": positions[:, 0], "y_um": positions[:, 1],
        "static_mv": static_pins * 1e3, "worst_mv": result["worst"] * 1e3,
        "worst_time_ps": (result["worst_step"] + 1) * STEP_PS})
    cells = frame[~is_macro].reset_index(drop=True)
    if not keep:
        cells.to_csv(out / f"{level}_cells.tsv", sep="\t", index=False, float_format="%.4f")
    charge_frame = pd.DataFrame({"instance": names, "cell": masters, "kind": kinds, "x_um": positions[:, 0],
                                 "y_um": positions[:, 1], "charge_fc": charges * 1e15})
    seconds = time.time() - started
    peak_kb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
    log(f"{level}: worst {cells.worst_mv.max():.3f} mV, static {cells.static_mv.max():.3f} mV, "
        f"{seconds:.0f} s, peak memory {peak_kb / 1e6:.2f} GB")
    return {
        "level": level, "run": run, "cells": cells, "charges": charge_frame[~is_macro], "result": result,
        "source_current": result["source_current"], "macros": macro_names,
        "macro_origin": [tuple(o) for o in vdd["macro_origin"]],
        "macro_arrival_ps": arrivals, "macro_waves": {name: result["watched"][name] for name in macro_names},
        "waves": None if result["waves"] is None else result["waves"][~is_macro],
        "macro_top_mv": {name: float(result["watched"][name].max() * 1e3) for name in macro_names},
        "macro_top_time_ps": {name: float((np.argmax(result["watched"][name]) + 1) * STEP_PS) for name in macro_names},
        # the drop of the cycle's average current, which no capacitance changes
        "macro_mean_mv": {name: float((result["mean_state"][watch[name][0]].max()
                                       + result["mean_state"][watch[name][1]].max()) * 1e3) for name in macro_names},
        "inputs": {"times": str(times_path), "caps": [str(p) for p in caps_paths], "activity": str(activity_path),
                   "power": str(power_path)},
        "substituted_caps": substituted, "group_factors": factors, "outside_factor": outside,
        "level_factor": level_factor, "seconds": seconds, "peak_memory_gb": peak_kb / 1e6,
        "capacitance_pf": float(capacitance[~is_macro].sum() * 1e12),
        "macro_capacitance_pf": float(capacitance[is_macro].sum() * 1e12),
        "charge_pc": float(charges.sum() * 1e12),
        "cycles": result["cycles"], "settle_change_mv": float(result["change_mv"]),
        "average_current_ma": float(result["source_current"].mean() * 1e3),
        "peak_source_current_ma": float(result["source_current"].max() * 1e3),
        "die": (60.21, 60.21) if level == "nx_tile" else (400.0, 200.0),
        "tile_capacitance_scale": args.tile_capacitance_scale, "sram_pulse_ps": args.sram_pulse_ps,
        "kept": None if not keep else {
            "states": result["kept_states"], "vdd": vdd, "vss": vss, "free": net.free, "nv": net.nv,
            "watch": watch, "macro_currents": macro_currents, "macro_names": macro_names,
            "macro_cells": {name: str(power.loc[name, "cell"]) for name in macro_names}},
    }


def shift_profile(profile, shift_ps):
    edges = np.arange(STEPS + 1) * STEP_PS
    cumulative = np.r_[0, np.cumsum(profile * STEP_PS)]
    total = cumulative[-1]

    def integral(t):
        turns, rest = np.divmod(t, PERIOD_PS)
        return turns * total + np.interp(rest, edges, cumulative)

    shifted_edges = edges - shift_ps
    return np.diff(integral(shifted_edges)) / STEP_PS


def main():
    parser = argparse.ArgumentParser(description="Dynamic supply drop of the tile and the cluster against the budget.")
    parser.add_argument("--level", choices=["nx_tile", "nx_cluster", "all"], default="all")
    parser.add_argument("--scale-charge", type=lambda t: region(t, 5), metavar="X0,Y0,X1,Y1,FACTOR", action="append",
                        help="scale the charge of the cells in a region; repeated, the factors multiply")
    parser.add_argument("--remove-decap", type=lambda t: region(t, 4), metavar="X0,Y0,X1,Y1")
    parser.add_argument("--damage-level", choices=["nx_tile", "nx_cluster"], default="nx_tile",
                        help="level whose coordinates the damage options use")
    parser.add_argument("--scale-register-internal", action="store_true",
                        help="apply the worst-cycle ratio to the registers' internal power too")
    add_model_options(parser)
    parser.add_argument("--out", type=Path)
    mesh_tools.add_input_options(parser)
    args = parser.parse_args()
    check_model_options(parser, args)
    mesh_tools.configure(args)
    out = args.out or mesh_tools.work() / "drop"
    out.mkdir(parents=True, exist_ok=True)
    try:
        levels = ["nx_tile", "nx_cluster"] if args.level == "all" else [args.level]
        results = {}
        for level in levels:
            damage = level_options(args, level)
            tile = results.get("nx_tile")
            if level == "nx_cluster" and tile is None:
                tile = load_tile_profile(out)
            results[level] = run_level(level, damage, out, tile)
            if level == "nx_tile":
                np.savez(out / "nx_tile_profile.npz", source_current=results[level]["source_current"],
                         worst_mv=results[level]["cells"]["worst_mv"].max(),
                         capacitance_pf=results[level]["capacitance_pf"], waves=results[level]["waves"])
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    import dynamic_report
    return dynamic_report.write(results, args, out)


def add_model_options(parser):
    parser.add_argument("--no-tile-capacitance", action="store_true",
                        help="leave the tile's own capacitance out of the top, so each copy is a bare current source")
    parser.add_argument("--tile-capacitance-scale", type=float, default=1.0, metavar="FACTOR",
                        help="scale the tile's own capacitance across each copy's pins at the top")
    parser.add_argument("--sram-pulse-ps", type=float, default=SRAM_PULSE_PS, metavar="PS",
                        help="length of each SRAM's read pulse from its clock arrival")
    parser.add_argument("--tile-clock-shift", action="append", default=[], metavar="COPY=PS",
                        help="move a tile copy's clock arrival by PS, to judge clock arrivals spread between the "
                        "tiles; repeated for several copies")


def check_model_options(parser, args):
    if args.tile_capacitance_scale < 0:
        parser.error("--tile-capacitance-scale must not be negative")
    if args.no_tile_capacitance:
        args.tile_capacitance_scale = 0.0
    if not 0 < args.sram_pulse_ps <= PERIOD_PS:
        parser.error(f"--sram-pulse-ps must lie in (0, {PERIOD_PS:g}]")
    shifts = {}
    for entry in args.tile_clock_shift:
        name, _, value = entry.partition("=")
        try:
            shifts[name] = float(value)
        except ValueError:
            parser.error(f"--tile-clock-shift takes COPY=PS, not {entry}")
        if not name.startswith("u_tile_"):
            parser.error(f"--tile-clock-shift names a tile copy, not {name}")
    args.tile_clock_shift = shifts


def level_options(args, level):
    damage_level = getattr(args, "damage_level", "nx_tile")
    return argparse.Namespace(
        scale_charge=getattr(args, "scale_charge", None) if damage_level == level else None,
        remove_decap=getattr(args, "remove_decap", None) if damage_level == level else None,
        scale_register_internal=getattr(args, "scale_register_internal", False),
        tile_capacitance_scale=args.tile_capacitance_scale, sram_pulse_ps=args.sram_pulse_ps,
        tile_clock_shift=args.tile_clock_shift)


def load_tile_profile(out):
    path = require(out / "nx_tile_profile.npz")
    data = np.load(path)
    return {"source_current": data["source_current"], "worst_mv": float(data["worst_mv"]),
            "capacitance_pf": float(data["capacitance_pf"]), "waves": data["waves"]}


if __name__ == "__main__":
    sys.exit(main())
