#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import argparse
import re
import resource
import sys
import time
import zipfile
from pathlib import Path

import numpy as np
import pandas as pd

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import dynamic_drop as dd
import supply_mesh as mesh_tools
from supply_mesh import InputError, require

LAYERS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
# layers listed even where the path takes nothing on them, down to each macro's own supply pins
PIN_LAYER = {"nx_tile": "M6", "fakeram_256x128": "M4"}
GROUP_GAP_UM = 5.0
BUMP_GAP_UM = 10.0


class SplitError(Exception):
    pass


def log(message):
    print(message, flush=True)


def edge_layers(mesh):
    low = np.minimum(mesh["edge_layer0"], mesh["edge_layer1"])
    same = mesh["edge_layer0"] == mesh["edge_layer1"]
    names = np.array(mesh_tools.METALS + mesh_tools.CUTS)
    return names[np.where(same, low, len(mesh_tools.METALS) + low)]


def adjacency(mesh):
    count = mesh["nodes"]
    a, b = mesh["node0"], mesh["node1"]
    edges = np.arange(len(a))
    heads, tails, ids = np.r_[a, b], np.r_[b, a], np.r_[edges, edges]
    order = np.argsort(heads, kind="stable")
    starts = np.searchsorted(heads[order], np.arange(count + 1))
    return starts, tails[order], ids[order]


def walk(mesh, links, layers, values, start, net, name):
    # from the pin back to a bump feed point, each time through the edge that brings the most
    # current into the node; the drop falls at every step, so the path cannot loop
    starts, neighbours, ids = links
    is_source = np.zeros(mesh["nodes"], bool)
    is_source[mesh["sources"]] = True
    node, steps = start, []
    while not is_source[node]:
        others = neighbours[starts[node]:starts[node + 1]]
        edges = ids[starts[node]:starts[node + 1]]
        inflow = mesh["conductance"][edges] * (values[node] - values[others])
        best = int(np.argmax(inflow))
        if inflow[best] <= 0:
            raise SplitError(f"{name} {net}: the path stops at a {mesh_tools.METALS[mesh['node_layer'][node]]} node at "
                             f"({mesh['node_x'][node]:.3f}, {mesh['node_y'][node]:.3f}) um that no neighbour feeds, "
                             f"{values[node] * 1e3:.3f} mV short of a source")
        other = int(others[best])
        steps.append({"layer": layers[edges[best]], "from_x": mesh["node_x"][node], "from_y": mesh["node_y"][node],
                      "to_x": mesh["node_x"][other], "to_y": mesh["node_y"][other],
                      "drop_mv": (values[node] - values[other]) * 1e3, "current_ma": inflow[best] * 1e3})
        node = other
    return steps


def macro_boxes(vdd, tile_lef):
    sizes = {"nx_tile": mesh_tools.lef_macro_pins(tile_lef, "nx_tile", "VDD")[0],
             "fakeram_256x128": mesh_tools.lef_macro_pins(mesh_tools.platform_dir() / "lef" / "fakeram_256x128.lef",
                                                          "fakeram_256x128", "VDD")[0]}
    boxes = {}
    for name, (x, y), orient in zip(vdd["macros"], vdd["macro_origin"], vdd["macro_orient"]):
        master = "nx_tile" if str(name).startswith("u_tile") else "fakeram_256x128"
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[str(name)] = (float(x), float(y), float(x) + width, float(y) + height)
    return boxes


def gather(values, gap):
    lines = np.unique(np.round(values, 3))
    groups, first = [], lines[0]
    for previous, line in zip(lines[:-1], lines[1:]):
        if line - previous > gap:
            groups.append((first, previous))
            first = line
    groups.append((first, lines[-1]))
    return groups


def strap_groups(mesh, layer, axis):
    # centre lines of the straps on a layer, gathered into the groups under the bump rows or columns
    on_layer = mesh["node_layer"] == mesh_tools.LAYER_INDEX[layer]
    if not on_layer.any():
        raise InputError(f"no {layer} nodes in the mesh")
    return gather(mesh["node_x" if axis == "x" else "node_y"][on_layer], GROUP_GAP_UM)


def bumps(mesh):
    # feed points gathered by pad, each given by the centre of its points
    xs, ys = mesh["node_x"][mesh["sources"]], mesh["node_y"][mesh["sources"]]
    centres = []
    for low, high in gather(xs, BUMP_GAP_UM):
        inside = (xs >= low - 1e-3) & (xs <= high + 1e-3)
        for bottom, top in gather(ys[inside], BUMP_GAP_UM):
            centres.append(((low + high) / 2, (bottom + top) / 2))
    return sorted(centres, key=lambda c: (c[1], c[0]))


def place_of(name):
    match = re.search(r"_r(\d+)_c(\d+)", name)
    if not match:
        raise InputError(f"macro {name} has no row and column in its name")
    return int(match.group(1)), int(match.group(2))


def offset(span, groups):
    # from the macro's centre line to the centre of the nearest strap group
    centre = (span[0] + span[1]) / 2
    return min(abs(centre - (group[0] + group[1]) / 2) for group in groups)


def split_macro(name, result, links, layers, pins):
    kept = result["kept"]
    state = np.zeros(kept["nv"] + kept["vss"]["nodes"])
    if name not in kept["states"]:
        raise SplitError(f"{name}: no state was kept at its worst step")
    state[kept["free"]] = kept["states"][name]
    entry = {"net": {}}
    for net, mesh, values in (("VDD", kept["vdd"], state[:kept["nv"]]), ("VSS", kept["vss"], state[kept["nv"]:])):
        nodes = pins[net][name]
        nodes = nodes[~np.isin(nodes, mesh["sources"])]
        start = int(nodes[np.argmax(values[nodes])])
        steps = walk(mesh, links[net], layers[net], values, start, net, name)
        total = values[start] * 1e3
        summed = sum(step["drop_mv"] for step in steps)
        if abs(summed - total) > 1e-6:
            raise SplitError(f"{name} {net}: the path's steps add to {summed:.6f} mV, not the pin's {total:.6f} mV")
        entry["net"][net] = {"pin_mv": total, "pin_xy": (mesh["node_x"][start], mesh["node_y"][start]),
                             "steps": steps, "feed_xy": (steps[-1]["to_x"], steps[-1]["to_y"]) if steps else None}
    reported = result["macro_top_mv"][name]
    own = entry["net"]["VDD"]["pin_mv"] + entry["net"]["VSS"]["pin_mv"]
    if abs(own - reported) > 1e-6:
        raise SplitError(f"{name}: the kept state gives {own:.6f} mV at the pins, the transient {reported:.6f} mV")
    entry["top_mv"] = reported
    entry["time_ps"] = result["macro_top_time_ps"][name]
    column = kept["macro_names"].index(name)
    step = int(round(entry["time_ps"] / dd.STEP_PS)) - 1
    entry["current_ma"] = float(kept["macro_currents"][column, step] * 1e3)
    entry["average_ma"] = float(kept["macro_currents"][column].mean() * 1e3)
    return entry


def layer_rows(name, cell, entry):
    rows = []
    shares = {net: {} for net in ("VDD", "VSS")}
    lengths = {}
    for net in ("VDD", "VSS"):
        for step in entry["net"][net]["steps"]:
            shares[net][step["layer"]] = shares[net].get(step["layer"], 0.0) + step["drop_mv"]
            if step["layer"].startswith("M"):
                length = abs(step["to_x"] - step["from_x"]) + abs(step["to_y"] - step["from_y"])
                lengths.setdefault(step["layer"], {"VDD": 0.0, "VSS": 0.0})[net] += length
    found = set(shares["VDD"]) | set(shares["VSS"])
    unknown = found - set(LAYERS)
    if unknown:
        raise SplitError(f"{name}: path through unknown layers {sorted(unknown)}")
    row, column = place_of(name)
    vdd_total, vss_total = entry["net"]["VDD"]["pin_mv"], entry["net"]["VSS"]["pin_mv"]
    listed = LAYERS[:LAYERS.index(PIN_LAYER[cell]) + 1]
    for layer in [layer for layer in LAYERS if layer in listed or layer in found] + ["total"]:
        vdd = vdd_total if layer == "total" else shares["VDD"].get(layer, 0.0)
        vss = vss_total if layer == "total" else shares["VSS"].get(layer, 0.0)
        length = lengths.get(layer, {"VDD": np.nan, "VSS": np.nan})
        rows.append({"macro": name, "cell": cell, "row": row, "column": column, "time_ps": entry["time_ps"],
                     "layer": layer, "vdd_mv": vdd, "vdd_pct": 100 * vdd / vdd_total,
                     "vss_mv": vss, "vss_pct": 100 * vss / vss_total, "sum_mv": vdd + vss,
                     "sum_pct": 100 * (vdd + vss) / (vdd_total + vss_total),
                     "vdd_length_um": length["VDD"], "vss_length_um": length["VSS"]})
    return rows


def split_table(frame, name):
    part = frame[frame.macro == name]
    lines = [f"{'layer':6} {'VDD mV':>8} {'VDD %':>6} {'VSS mV':>8} {'VSS %':>6} {'sum mV':>8} {'sum %':>6} "
             f"{'VDD path um':>12} {'VSS path um':>12}"]
    for row in part.itertuples():
        lines.append(f"{row.layer:6} {row.vdd_mv:8.3f} {row.vdd_pct:6.1f} {row.vss_mv:8.3f} {row.vss_pct:6.1f} "
                     f"{row.sum_mv:8.3f} {row.sum_pct:6.1f} {fmt(row.vdd_length_um):>12} {fmt(row.vss_length_um):>12}")
    return lines


def fmt(value):
    return "" if np.isnan(value) else f"{value:.1f}"


def groups_text(groups):
    return ", ".join(f"{low:.1f}-{high:.1f}" for low, high in groups)


def summary_text(args, result, frame, places, worst_tile, worst_sram, geometry):
    label = mesh_tools.label()
    lines = [f"Split of the top's dynamic drop by layer, {label}", ""]
    variants = []
    if args.tile_capacitance_scale != 1.0:
        variants.append(f"tile capacitance at the top scaled by {args.tile_capacitance_scale:g}")
    if args.sram_pulse_ps != dd.SRAM_PULSE_PS:
        variants.append(f"SRAM read pulse of {args.sram_pulse_ps:g} ps")
    if variants:
        lines += ["Variant of the model: " + "; ".join(variants) + ".", ""]
    lines += [
        "Each tile copy and SRAM is split at its own worst step of the cycle, the step with the largest worst VDD "
        "drop plus worst VSS bounce at its pin nodes, as the dynamic drop estimate reports it. On each net the "
        "path starts at the pin node with the worst value and goes back to a bump feed point, each time through "
        "the edge that brings the most current into the node. The drops along the path add exactly to the pin "
        "node's value, and each is booked to the layer of its segment or via. Path lengths are the metal run along "
        "the path on each layer.", ""]
    for title, name in (("Worst tile copy", worst_tile), ("Worst SRAM", worst_sram)):
        entry = places[name]
        lines += [f"{title}: {name} at {entry['time_ps']:.0f} ps, {entry['top_mv']:.3f} mV = VDD "
                  f"{entry['net']['VDD']['pin_mv']:.3f} + VSS {entry['net']['VSS']['pin_mv']:.3f} mV, drawing "
                  f"{entry['current_ma']:.1f} mA at that step ({entry['average_ma']:.1f} mA on average)", ""]
        lines += split_table(frame, name)
        for net in ("VDD", "VSS"):
            pin, feed = entry["net"][net]["pin_xy"], entry["net"][net]["feed_xy"]
            lines.append(f"{net} path from the pin node at ({pin[0]:.2f}, {pin[1]:.2f}) um to the feed point at "
                         f"({feed[0]:.2f}, {feed[1]:.2f}) um, {len(entry['net'][net]['steps'])} steps")
        lines.append("")
    lines += ["Strap groups and feed points", ""]
    for key, text in (("m9_vdd", "M9 VDD straps, x um"), ("m9_vss", "M9 VSS straps, x um"),
                      ("m8_vdd", "M8 VDD straps, y um"), ("m8_vss", "M8 VSS straps, y um")):
        lines.append(f"{text:22} {groups_text(geometry[key])}")
    lines.append("")
    for key, text in (("bumps_vdd", "VDD feed points under each pad, centre x y um"),
                      ("bumps_vss", "VSS feed points under each pad, centre x y um")):
        lines += [text, "  " + ", ".join(f"({x:.1f} {y:.1f})" for x, y in geometry[key])]
    lines += ["", "Every tile copy and SRAM", "",
              f"{'macro':20} {'x um':>13} {'y um':>13} {'M9 off VDD':>10} {'VSS':>5} {'step ps':>7} {'mA':>5} "
              f"{'top mV':>6} {'M9':>5} {'V8':>5} {'M8':>5} {'V7':>5} {'M7':>5} {'V6':>5} {'below':>5}"]
    for name in sorted(places, key=lambda n: (places[n]["cell"], place_of(n)[1], place_of(n)[0])):
        entry = places[name]
        box = geometry["boxes"][name]
        part = frame[(frame.macro == name) & (frame.layer != "total")].set_index("layer")
        upper = [part.sum_mv.get(layer, 0.0) for layer in ("M9", "V8", "M8", "V7", "M7", "V6")]
        below = part.sum_mv.sum() - sum(upper)
        span = (box[0], box[2])
        lines.append(f"{name:20} {box[0]:6.1f}-{box[2]:<6.1f} {box[1]:6.1f}-{box[3]:<6.1f} "
                     f"{offset(span, geometry['m9_vdd']):10.1f} {offset(span, geometry['m9_vss']):5.1f} "
                     f"{entry['time_ps']:7.0f} {entry['current_ma']:5.1f} {entry['top_mv']:6.2f} "
                     + " ".join(f"{v:5.2f}" for v in upper) + f" {below:5.2f}")
    lines += ["", "The M9 offsets are the distances in um from the macro's centre line to the centre of the nearest M9 "
              "strap group of each net. The layer columns give VDD plus VSS in mV along each macro's own "
              "path, and below is everything under V6 (M6 to M4 for an SRAM, the tile's own M6 pin shapes for a tile "
              "copy). The current is the macro's own at its worst step.", "",
              "Inputs", "",
              f"Tile and cluster sign-off runs {mesh_tools.run_name('nx_tile')} and {mesh_tools.run_name('nx_cluster')}, "
              f"meshes, windows, capacitances and worst-cycle ratios under {mesh_tools.work()}, with the same model "
              f"as the dynamic drop estimate (SRAM read pulse {args.sram_pulse_ps:g} ps, tile capacitance at the top "
              f"times {args.tile_capacitance_scale:g}).",
              f"The cluster solve took {result['seconds']:.0f} s and {result['cycles']} cycles.", "",
              "Left out", "",
              "- The path is one of many in parallel, so its split shows where the drop builds up on the way to "
              "the worst pin node and not how the total current divides between the layers.",
              "- The feed points are ideal sources, so the bumps, the package and inductance take no share.",
              "- Everything the dynamic drop estimate leaves out, which its summary lists."]
    return "\n".join(lines) + "\n"


def check_inputs():
    # everything is looked at before the solves, so a missing file fails in seconds
    work = mesh_tools.work()
    for level in ("nx_tile", "nx_cluster"):
        run = mesh_tools.run_dir(level)
        for path in (run / "layout" / "final.def", run / "power" / "instances.tsv", work / "times" / f"{level}.tsv",
                     work / "activity" / f"{level}_summary.json"):
            require(path)
        for net in ("VDD", "VSS"):
            path = require(work / "drop" / "mesh" / f"{level}_{net}.npz")
            try:
                with np.load(path) as data:
                    built = str(data["run"])
            except (OSError, ValueError, KeyError, EOFError, zipfile.BadZipFile) as error:
                raise InputError(f"{path}: unreadable mesh ({type(error).__name__}: {error})")
            if built != mesh_tools.run_name(level):
                raise InputError(f"{path} was built from run {built}, not {mesh_tools.run_name(level)}")
    for path in (mesh_tools.run_dir("nx_tile") / "report.json", work / "decap" / "decap_caps.tsv",
                 work / "decap" / "cell_caps.tsv", mesh_tools.LEVELS["nx_cluster"]["macros"]["nx_tile"],
                 mesh_tools.platform_dir() / "lef" / "fakeram_256x128.lef"):
        require(path)


def main():
    parser = argparse.ArgumentParser(description="Split the top's dynamic drop at the tile copies' and SRAMs' pins "
                                                 "by layer along the path of most current.")
    dd.add_model_options(parser)
    parser.add_argument("--out", type=Path, help="folder of the split tables (default the analysis folder's drop/)")
    mesh_tools.add_input_options(parser)
    args = parser.parse_args()
    dd.check_model_options(parser, args)
    mesh_tools.configure(args)
    out = args.out or mesh_tools.work() / "drop"
    started = time.time()
    try:
        check_inputs()
        out.mkdir(parents=True, exist_ok=True)
        tile = dd.run_level("nx_tile", dd.level_options(args, "nx_tile"), out, keep=True)
        result = dd.run_level("nx_cluster", dd.level_options(args, "nx_cluster"), out, tile, keep=True)
        kept = result["kept"]
        names = kept["macro_names"]
        tiles = [n for n in names if kept["macro_cells"][n] == "nx_tile"]
        srams = [n for n in names if kept["macro_cells"][n] == "fakeram_256x128"]
        if not tiles or not srams:
            raise InputError(f"the cluster mesh has {len(tiles)} tile copies and {len(srams)} SRAMs, "
                             "so there is nothing to split")
        links, layers, pins = {}, {}, {}
        for net, mesh in (("VDD", kept["vdd"]), ("VSS", kept["vss"])):
            links[net] = adjacency(mesh)
            layers[net] = edge_layers(mesh)
            pins[net] = dd.macro_spread(mesh)[1]
        places, rows, paths = {}, [], []
        for name in names:
            entry = split_macro(name, result, links, layers, pins)
            entry["cell"] = kept["macro_cells"][name]
            places[name] = entry
            rows += layer_rows(name, entry["cell"], entry)
            for net in ("VDD", "VSS"):
                for index, step in enumerate(entry["net"][net]["steps"]):
                    paths.append({"macro": name, "net": net, "step": index, **step})
        geometry = {"boxes": macro_boxes(kept["vdd"], mesh_tools.LEVELS["nx_cluster"]["macros"]["nx_tile"]),
                    "m9_vdd": strap_groups(kept["vdd"], "M9", "x"), "m9_vss": strap_groups(kept["vss"], "M9", "x"),
                    "m8_vdd": strap_groups(kept["vdd"], "M8", "y"), "m8_vss": strap_groups(kept["vss"], "M8", "y")}
        geometry["bumps_vdd"], geometry["bumps_vss"] = bumps(kept["vdd"]), bumps(kept["vss"])
    except (InputError, SplitError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    except (OSError, ValueError, KeyError, EOFError, zipfile.BadZipFile) as error:
        print(f"ERROR: unreadable input ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    frame = pd.DataFrame(rows)
    frame.to_csv(out / "split_layers.tsv", sep="\t", index=False, float_format="%.4f")
    pd.DataFrame(paths).to_csv(out / "split_paths.tsv", sep="\t", index=False, float_format="%.4f")
    macros = []
    for name, entry in places.items():
        box = geometry["boxes"][name]
        row, column = place_of(name)
        macros.append({"macro": name, "cell": entry["cell"], "row": row, "column": column, "x0_um": box[0],
                       "y0_um": box[1], "x1_um": box[2], "y1_um": box[3],
                       "m9_vdd_offset_um": offset((box[0], box[2]), geometry["m9_vdd"]),
                       "m9_vss_offset_um": offset((box[0], box[2]), geometry["m9_vss"]),
                       "time_ps": entry["time_ps"], "current_ma": entry["current_ma"], "average_ma": entry["average_ma"],
                       "top_mv": entry["top_mv"], "vdd_mv": entry["net"]["VDD"]["pin_mv"],
                       "vss_mv": entry["net"]["VSS"]["pin_mv"],
                       "vdd_pin_x_um": entry["net"]["VDD"]["pin_xy"][0], "vdd_pin_y_um": entry["net"]["VDD"]["pin_xy"][1],
                       "vdd_feed_x_um": entry["net"]["VDD"]["feed_xy"][0], "vdd_feed_y_um": entry["net"]["VDD"]["feed_xy"][1],
                       "vss_feed_x_um": entry["net"]["VSS"]["feed_xy"][0], "vss_feed_y_um": entry["net"]["VSS"]["feed_xy"][1]})
    pd.DataFrame(macros).to_csv(out / "split_macros.tsv", sep="\t", index=False, float_format="%.4f")
    worst_tile = max((n for n in places if places[n]["cell"] == "nx_tile"), key=lambda n: places[n]["top_mv"])
    worst_sram = max((n for n in places if places[n]["cell"] != "nx_tile"), key=lambda n: places[n]["top_mv"])
    text = summary_text(args, result, frame, places, worst_tile, worst_sram, geometry)
    (out / "split_summary.txt").write_text(text)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    log(f"split of {len(places)} macros written to {out}/split_*.tsv and split_summary.txt "
        f"({time.time() - started:.0f} s, peak memory {peak:.2f} GB)")
    log(f"worst tile copy {worst_tile} {places[worst_tile]['top_mv']:.3f} mV, "
        f"worst SRAM {worst_sram} {places[worst_sram]['top_mv']:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
