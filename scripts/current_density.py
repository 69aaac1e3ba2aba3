#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import argparse
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import supply_mesh as mesh_tools
from supply_mesh import InputError, require

MARGIN = 1.25


def limits_in_kit():
    lef = mesh_tools.tech_lef()
    text = require(lef).read_text()
    found = sorted(set(re.findall(r"\b(DCCURRENTDENSITY|ACCURRENTDENSITY)\b", text)))
    return lef, found


def level_rows(level, net):
    path = require(mesh_tools.work() / "drop" / "mesh" / f"{level}_{net}.npz")
    run = mesh_tools.run_name(level)
    source = mesh_tools.run_dir(level) / "ir" / f"{net}.current.csv"
    if require(source).stat().st_mtime > path.stat().st_mtime:
        raise InputError(f"{path} is older than {source}; rebuild it with scripts/supply_mesh.py")
    data = np.load(path)
    missing = {"run", "signoff_current", "width", "cuts", "cut_assigned"} - set(data.files)
    if missing:
        raise InputError(f"{path} lacks {sorted(missing)}; rebuild it with scripts/supply_mesh.py")
    if str(data["run"]) != run:
        raise InputError(f"{path} was built from run {data['run']}, not {run}")
    current = data["signoff_current"] * MARGIN
    if not np.all(np.isfinite(current)) or current.size == 0:
        raise InputError(f"{path}: no usable currents")
    x, y = data["node_x"], data["node_y"]
    a, b = data["node0"], data["node1"]
    rows = []
    layer0, layer1 = data["edge_layer0"], data["edge_layer1"]
    wires = layer0 == layer1
    for layer in np.unique(layer0[wires]):
        mine = np.flatnonzero(wires & (layer0 == layer))
        density = current[mine] / data["width"][mine] * 1e3
        worst = mine[np.argmax(density)]
        rows.append({"level": level, "net": net, "layer": mesh_tools.METALS[layer], "kind": "wire",
                     "worst": float(density.max()), "unit": "mA/um", "width_or_cuts": float(data["width"][worst]),
                     "current_ma": float(current[worst] * 1e3), "x0": x[a[worst]], "y0": y[a[worst]],
                     "x1": x[b[worst]], "y1": y[b[worst]], "count": int(len(mine)), "unassigned": 0})
    for lower in np.unique(np.minimum(layer0, layer1)[~wires]):
        mine = np.flatnonzero(~wires & (np.minimum(layer0, layer1) == lower))
        assigned = data["cut_assigned"][mine]
        # a via row that no layout cut fell to has an assumed single cut, so it is kept out of
        # the worst value and counted apart
        density = np.where(assigned, current[mine] / data["cuts"][mine] * 1e3, -np.inf)
        worst = mine[np.argmax(density)]
        rows.append({"level": level, "net": net, "layer": mesh_tools.CUTS[lower], "kind": "via",
                     "worst": float(density.max()), "unit": "mA/cut", "width_or_cuts": float(data["cuts"][worst]),
                     "current_ma": float(current[worst] * 1e3), "x0": x[a[worst]], "y0": y[a[worst]],
                     "x1": x[b[worst]], "y1": y[b[worst]], "count": int(len(mine)),
                     "unassigned": int((~assigned).sum())})
    return rows, run


def write_level(out, level, rows, run, lef, found, seconds):
    columns = ["net", "layer", "kind", "worst", "unit", "width_or_cuts", "current_ma", "x0", "y0", "x1", "y1",
               "count", "unassigned"]
    lines = ["\t".join(columns)]
    for row in rows:
        lines.append("\t".join(f"{row[c]:.4f}" if isinstance(row[c], float) else str(row[c]) for c in columns))
    (out / f"{level}.tsv").write_text("\n".join(lines) + "\n")

    text = [f"Supply current density of {level}, {mesh_tools.label()}", "",
            f"Each segment and via of the sign-off's static drop analysis carries its current of the peak "
            f"workload times {MARGIN}, as the drop is linear in the current. A wire's density is its current "
            f"over its layout width, and a via's is its current over its cuts, where a long power cut counts "
            f"as the number of minimum cuts that the kit's cut class gives it (LEF58_CUTCLASS CUTS).", "",
            f"{'net':4} {'layer':5} {'worst':>9} {'unit':7} {'width/cuts':>11} {'current mA':>11}  where (um)"]
    for row in rows:
        text.append(f"{row['net']:4} {row['layer']:5} {row['worst']:9.4f} {row['unit']:7} {row['width_or_cuts']:11.3f} "
                    f"{row['current_ma']:11.4f}  ({row['x0']:.3f}, {row['y0']:.3f}) to ({row['x1']:.3f}, {row['y1']:.3f})")
    unassigned = [r for r in rows if r["unassigned"]]
    if unassigned:
        text += ["", "Via rows that no layout cut fell to are left out of the worst value: "
                 + ", ".join(f"{r['net']} {r['layer']} {r['unassigned']} of {r['count']}" for r in unassigned) + "."]
    text += ["", "Limits", "",
             "The kit's technology LEF holds "
             + ("no DCCURRENTDENSITY or ACCURRENTDENSITY statement" if not found else ", ".join(found))
             + ", and the ASAP7 design rule manual of the kit gives no electromigration or current-density rule, so "
             "these figures are reported and not judged.", "",
             f"Run time {seconds:.1f} s."]
    (out / f"{level}.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst supply current density per layer at 1.25 times the peak workload.")
    parser.add_argument("--level", choices=["nx_tile", "nx_cluster", "all"], default="all")
    mesh_tools.add_input_options(parser)
    args = parser.parse_args()
    mesh_tools.configure(args)
    out = mesh_tools.work() / "current_density"
    out.mkdir(parents=True, exist_ok=True)
    try:
        lef, found = limits_in_kit()
        for level in (["nx_tile", "nx_cluster"] if args.level == "all" else [args.level]):
            started = time.time()
            rows, run = [], None
            for net in ("VDD", "VSS"):
                net_rows, run = level_rows(level, net)
                rows += net_rows
            write_level(out, level, rows, run, lef, found, time.time() - started)
            worst_wire = max((r for r in rows if r["kind"] == "wire"), key=lambda r: r["worst"])
            worst_via = max((r for r in rows if r["kind"] == "via"), key=lambda r: r["worst"])
            print(f"{level}: worst wire {worst_wire['worst']:.3f} mA/um on {worst_wire['net']} {worst_wire['layer']}, "
                  f"worst via {worst_via['worst']:.3f} mA/cut on {worst_via['net']} {worst_via['layer']}")
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
