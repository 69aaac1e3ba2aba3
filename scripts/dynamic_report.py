import json

import numpy as np
import pandas as pd

import dynamic_drop as dd

LEFT_OUT = [
    "Package and bump inductance and resistance: the bump feed points are ideal sources at 0.70 V and 0 V.",
    "Inductance of the on-chip grid, so no resonance of the grid with the decoupling capacitance.",
    "Glitches: each cell switches once per window (clock cells twice), at its timed window, "
    "with its average charge per cycle times the worst-cycle ratio of its group.",
    "The cells' own resistance and their own intrinsic decoupling beyond the characterised "
    "capacitance; a switching cell adds no capacitance of its own during its pulse.",
    "Capacitance of the signal wiring and of the grid itself, and any capacitance inside the SRAM macros.",
    "The tile's own mesh takes ideal sources at its M6 pins; the top's drop at those pins is added "
    "afterwards as the worst VDD drop plus the worst VSS bounce over the cycle, at any pin and any time, "
    "which is pessimistic because the two worst values need not coincide.",
    "Every tile copy draws the same current profile, that of the tile's own run and its own "
    "worst-cycle ratios, shifted by the copy's clock arrival at the top (the midpoint of its window). "
    "The tile's capacitance sits directly across the copy's pins at the top, without the tile mesh's "
    "resistance in series, which makes it somewhat more effective than it is.",
    "The supply inside the SRAM macros: an SRAM is judged at its M4 pins, so the drop on its own grid "
    "from the pins to its bit cells is not counted.",
    "Cells of the ring clock, constant cells and unclocked cells draw their average current steadily.",
    "Register and logic windows are the timed earliest to latest switching times at the typical corner; "
    "the pulse of a cell is rectangular over its window, and at least as wide as its slew.",
]


def place_text(place):
    charges = ", ".join(f"{c['instance']} ({c['cell']}, {c['kind']}, {c['charge_fc']:.2f} fC)"
                        for c in place["largest_charges"]) or "no switching cell"
    return (f"{place['worst_mv']:7.3f} mV at ({place['x_um']:.2f}, {place['y_um']:.2f}) um, "
            f"{place['worst_time_ps']:.0f} ps, {place['instance']} ({place['cell']}); nearby charges: {charges}")


def sram_profile(pulse_ps):
    return (f"Each SRAM draws its {dd.SRAM_POWER_W * 1e3:.1f} mW as {dd.SRAM_STEADY_SHARE:.0%} steady current and "
            f"{1 - dd.SRAM_STEADY_SHARE:.0%} as a read charge spread evenly over {pulse_ps:g} ps from its clock "
            "arrival. Neither the SRAM model nor its Liberty, which gives timing only, sets the split or the length.")


def write(results, args, out):
    summary = {"budget_mv": dd.BUDGET_MV, "period_ps": dd.PERIOD_PS, "step_ps": dd.STEP_PS, "levels": {},
               "sram_pulse_ps": args.sram_pulse_ps, "sram_steady_share": dd.SRAM_STEADY_SHARE,
               "tile_capacitance_scale": args.tile_capacitance_scale}
    damage = []
    for entry in args.scale_charge or ():
        damage.append(f"charge scaled by {entry[4]} in {entry[:4]} of {args.damage_level}")
    if args.remove_decap:
        damage.append(f"decap capacitance removed in {args.remove_decap} of {args.damage_level}")
    summary["damage"] = damage
    variants = []
    if args.tile_capacitance_scale != 1.0:
        variants.append(f"tile capacitance at the top scaled by {args.tile_capacitance_scale:g}")
    if args.sram_pulse_ps != dd.SRAM_PULSE_PS:
        variants.append(f"SRAM read pulse of {args.sram_pulse_ps:g} ps instead of {dd.SRAM_PULSE_PS:g} ps")
    for name, shift in sorted(args.tile_clock_shift.items()):
        variants.append(f"clock arrival of {name} moved by {shift:+g} ps")
    summary["variants"] = variants
    failures = []

    for level, result in results.items():
        cells = result["cells"]
        worst = cells.loc[cells.worst_mv.idxmax()]
        places = dd.ten_worst(cells, result["charges"])
        summary["levels"][level] = {
            "run": result["run"], "worst_mv": float(worst.worst_mv), "worst_instance": worst.instance,
            "worst_xy_um": [float(worst.x_um), float(worst.y_um)], "worst_time_ps": float(worst.worst_time_ps),
            "static_worst_mv": float(cells.static_mv.max()), "ten_worst": places, "inputs": result["inputs"],
            "substituted_caps": result["substituted_caps"], "group_factors": result["group_factors"],
            "outside_factor": result["outside_factor"], "capacitance_pf": result["capacitance_pf"],
            "charge_pc": result["charge_pc"], "cycles": result["cycles"],
            "macro_capacitance_pf": result.get("macro_capacitance_pf", 0.0),
            "settle_change_mv": result["settle_change_mv"], "seconds": result["seconds"],
            "peak_memory_gb": result["peak_memory_gb"], "average_current_ma": result["average_current_ma"],
            "peak_source_current_ma": result["peak_source_current_ma"],
            "macro_top_mv": result["macro_top_mv"], "macro_top_time_ps": result["macro_top_time_ps"],
        }

    tile = results.get("nx_tile")
    cluster = results.get("nx_cluster")
    copies = {}
    if cluster is not None:
        tile_worst = tile["cells"].worst_mv.max() if tile is not None else float(dd.load_tile_profile(out)["worst_mv"])
        waves = tile["waves"] if tile is not None else dd.load_tile_profile(out)["waves"]
        for name, top in cluster["macro_top_mv"].items():
            if name.startswith("u_tile"):
                # the same sum with the tile's own drop and the top's drop taken at the same time
                shift = int(round(cluster["macro_arrival_ps"][name] / dd.STEP_PS))
                aligned = (np.roll(waves, shift, axis=1) * 1e3 + cluster["macro_waves"][name][None, :] * 1e3).max()
                copies[name] = {"top_mv": top, "tile_mv": float(tile_worst), "total_mv": float(top + tile_worst),
                                "top_time_ps": cluster["macro_top_time_ps"][name], "aligned_mv": float(aligned),
                                "mean_mv": cluster["macro_mean_mv"][name]}
        summary["tile_copies"] = copies
        summary["sram_pins"] = {name: {"top_mv": top, "top_time_ps": cluster["macro_top_time_ps"][name],
                                       "mean_mv": cluster["macro_mean_mv"][name],
                                       "status": "FAIL" if top > dd.BUDGET_MV else "PASS"}
                                for name, top in cluster["macro_top_mv"].items() if not name.startswith("u_tile")}

    # budget
    judged = 0
    over_count = 0
    if cluster is not None:
        over = cluster["cells"][cluster["cells"].worst_mv > dd.BUDGET_MV]
        judged += len(cluster["cells"])
        over_count += len(over)
        for row in over.sort_values("worst_mv", ascending=False).head(5).itertuples():
            failures.append(f"nx_cluster {row.instance} at ({row.x_um:.2f}, {row.y_um:.2f}) um: {row.worst_mv:.2f} mV")
        srams = summary["sram_pins"]
        judged += len(srams)
        over_count += sum(entry["status"] == "FAIL" for entry in srams.values())
        for name, entry in sorted(srams.items(), key=lambda item: -item[1]["top_mv"]):
            if entry["status"] == "FAIL":
                failures.append(f"nx_cluster SRAM {name} at its pins: {entry['top_mv']:.2f} mV")
    if tile is not None:
        top = max((c["top_mv"] for c in copies.values()), default=0.0)
        copy = max(copies, key=lambda n: copies[n]["top_mv"]) if copies else "the tile alone"
        over = tile["cells"][tile["cells"].worst_mv + top > dd.BUDGET_MV]
        judged += len(tile["cells"])
        over_count += len(over)
        for row in over.sort_values("worst_mv", ascending=False).head(5).itertuples():
            failures.append(f"nx_tile {row.instance} at ({row.x_um:.2f}, {row.y_um:.2f}) um in {copy}: "
                            f"{row.worst_mv + top:.2f} mV")
    combined = max([c["total_mv"] for c in copies.values()]
                   + [entry["top_mv"] for entry in summary.get("sram_pins", {}).values()]
                   + ([cluster["cells"].worst_mv.max()] if cluster is not None else [])
                   + ([tile["cells"].worst_mv.max()] if tile is not None and cluster is None else []))
    summary["combined_worst_mv"] = float(combined)
    summary["status"] = "FAIL" if failures else "PASS"
    summary["failures"] = failures
    summary["complete"] = cluster is not None and tile is not None

    # maps
    for level, result in results.items():
        cells = result["cells"]
        values = cells[["x_um", "y_um", "worst_mv"]].to_numpy()
        title = (f"{level}: worst VDD drop + VSS bounce, {dd.mesh_tools.label()}, "
                 f"worst {cells.worst_mv.max():.2f} mV")
        if level == "nx_cluster" and tile is not None:
            parts = [values]
            origins = dict(zip(result["macros"], result.get("macro_origin", [])))
            for name, copy in copies.items():
                origin = origins.get(name)
                if origin is None:
                    continue
                shifted = tile["cells"][["x_um", "y_um", "worst_mv"]].to_numpy().copy()
                shifted[:, 0] += origin[0]
                shifted[:, 1] += origin[1]
                shifted[:, 2] += copy["top_mv"]
                parts.append(shifted)
            values = np.vstack(parts)
            title = (f"nx_cluster with its tile copies (tile plus top): worst VDD drop + VSS bounce,\n"
                     f"{dd.mesh_tools.label()}, worst {values[:, 2].max():.2f} mV")
        if damage or variants:
            title += "\n" + "; ".join(damage + variants)
        dd.draw_map(out / f"{level}_map.png", values, result["die"], title)

    (out / "summary.json").write_text(json.dumps(summary, indent=1, default=float))
    (out / "summary.txt").write_text(summary_text(summary, results))
    summary["cells_judged"] = judged
    summary["cells_over_budget"] = over_count
    (out / "summary.json").write_text(json.dumps(summary, indent=1, default=float))
    for line in failures:
        print(f"FAIL: {line}")
    print(f"{judged - over_count} passed, {over_count} failed")
    if failures:
        return 1
    print(f"PASS: worst {combined:.2f} mV against the budget of {dd.BUDGET_MV:.0f} mV"
          + ("" if summary["complete"] else " (one level only)"))
    return 0


def summary_text(summary, results):
    lines = [f"Dynamic supply drop, {dd.mesh_tools.label()}", ""]
    if summary["damage"]:
        lines += ["Damaged inputs for a demonstration: " + "; ".join(summary["damage"]) + ".", ""]
    if summary["variants"]:
        lines += ["Variant of the model: " + "; ".join(summary["variants"]) + ".", ""]
    lines += [
        "The drop is the VDD drop plus the VSS bounce at every cell's supply pins over the worst cycle of the "
        f"peak workload, static drop included. The budget is 7% of VDD, {summary['budget_mv']:.0f} mV, at every "
        "cell, with the top's drop at a tile's pins added to the tile's own, and at every SRAM's supply pins.", "",
        "Result", "",
        f"{'level':12} {'static mV':>10} {'worst mV':>9} {'time ps':>8}  where",
    ]
    for level, entry in summary["levels"].items():
        lines.append(f"{level:12} {entry['static_worst_mv']:10.3f} {entry['worst_mv']:9.3f} "
                     f"{entry['worst_time_ps']:8.0f}  {entry['worst_instance']} at "
                     f"({entry['worst_xy_um'][0]:.2f}, {entry['worst_xy_um'][1]:.2f}) um")
    lines += ["", f"Combined worst at any cell or SRAM pin: {summary['combined_worst_mv']:.3f} mV against "
              f"{summary['budget_mv']:.0f} mV, "
              f"{summary['status']}" + ("" if summary["complete"] else " (one level only, so not the full check)") + ".", ""]
    if summary.get("tile_copies"):
        lines += ["Tile copies", "",
                  "The tile's own worst comes from the tile's mesh with ideal sources at its M6 pins. The top's "
                  "share is the worst VDD drop plus the worst VSS bounce at the copy's pin nodes over the cycle.", "",
                  f"{'copy':14} {'top mV':>8} {'at ps':>6} {'mean mV':>8} {'tile mV':>8} {'total mV':>9} "
                  f"{'same time mV':>13}"]
        for name, copy in summary["tile_copies"].items():
            lines.append(f"{name:14} {copy['top_mv']:8.3f} {copy['top_time_ps']:6.0f} {copy['mean_mv']:8.3f} "
                         f"{copy['tile_mv']:8.3f} {copy['total_mv']:9.3f} {copy['aligned_mv']:13.3f}")
        lines += ["", "The total adds the two worst values whenever they occur, as the budget is checked. The last "
                  "column adds, for every tile cell, its own drop and the top's drop at the copy's pins at the same "
                  "instant (the tile's times shifted by the copy's clock arrival), and is given for information. "
                  "The mean is the top's share for the cycle's average currents (worst VDD pin node plus worst VSS pin "
                  "node of the mean over the cycle), which no capacitance at the top or in the tile can lower.", ""]
    if summary.get("sram_pins"):
        lines += ["SRAM pins", "",
                  "Each SRAM is judged against the budget at its pin nodes, by the worst VDD drop plus the worst VSS "
                  "bounce over the cycle. " + sram_profile(summary["sram_pulse_ps"]), "",
                  f"{'SRAM':22} {'top mV':>8} {'at ps':>6} {'mean mV':>8}  status"]
        for name, entry in summary["sram_pins"].items():
            lines.append(f"{name:22} {entry['top_mv']:8.3f} {entry['top_time_ps']:6.0f} {entry['mean_mv']:8.3f}  "
                         f"{entry['status']}")
        lines.append("")
    for level, entry in summary["levels"].items():
        lines += [f"Ten worst places of {level}", ""]
        lines += [f"{i + 1:2}. " + dd_place(place) for i, place in enumerate(entry["ten_worst"])]
        lines.append("")
    lines += ["Inputs", ""]
    for level, entry in summary["levels"].items():
        inputs = entry["inputs"]
        lines.append(f"{level}: sign-off run {entry['run']} (mesh from its ir/ tables and layout/final.def, "
                     f"instance power {inputs['power']}), windows {inputs['times']}, capacitances "
                     f"{' and '.join(inputs['caps'])}, worst-cycle ratios {inputs['activity']}.")
        ratios = ", ".join(f"{k} {v:.3f}" for k, v in entry["group_factors"].items())
        lines.append(f"{level}: worst-cycle ratios by group {ratios}; other registers and logic "
                     f"{entry['outside_factor']:.3f}; clock cells and gates 1.0.")
        if entry["substituted_caps"]:
            lines.append(f"{level}: masters without a characterised value: "
                         + "; ".join(f"{m} from the {how}" for m, how in sorted(entry["substituted_caps"].items())) + ".")
    lines += ["", "Model", "",
              "Each supply net is the resistive mesh of the sign-off's drop analysis, every segment and via of "
              "its current table with the layout's width or cut count and the kit's resistances. Both nets form "
              "one system, and each cell's capacitance (characterised decap value, or the mean input-state "
              "value of any other cell) joins its VDD and VSS pin nodes. Each cell draws its charge of the cycle "
              "from VDD to VSS. Backward Euler runs at "
              f"{summary['step_ps']:.2f} ps ({dd.STEPS} steps a cycle) with one factorisation, from the static "
              f"solution, until the worst at every pin changes by less than {dd.SETTLED_MV} mV from one cycle "
              "to the next.", ""]
    lines.append(f"{'level':12} {'cap pF':>8} {'charge pC':>10} {'avg mA':>8} {'peak mA':>8} {'cycles':>7} "
                 f"{'last change mV':>15} {'time s':>7} {'memory GB':>10}")
    for level, entry in summary["levels"].items():
        lines.append(f"{level:12} {entry['capacitance_pf']:8.2f} {entry['charge_pc']:10.3f} "
                     f"{entry['average_current_ma']:8.3f} {entry['peak_source_current_ma']:8.3f} {entry['cycles']:7d} "
                     f"{entry['settle_change_mv']:15.5f} {entry['seconds']:7.0f} {entry['peak_memory_gb']:10.2f}")
    lines += ["", "Charges and currents of the cluster level count the top's own cells only; the tiles and "
              "SRAMs are current sources at their pins, spread in proportion to the static current that each "
              "pin node carries in the static solution, where each macro is tied to the node nearest the centre "
              "of each of its pin shapes as in the sign-off.", ""]
    for level, entry in summary["levels"].items():
        if level == "nx_cluster":
            lines.append(f"{level}: {entry['macro_capacitance_pf']:.1f} pF of tile capacitance across the tile pins "
                         f"(the tile's own times {summary['tile_capacitance_scale']:g}).")
    lines += ["", "Left out", ""]
    lines += [f"- {item}" for item in LEFT_OUT]
    if "nx_cluster" in summary["levels"]:
        lines.append(f"- The SRAMs' real current profile. {sram_profile(summary['sram_pulse_ps'])}")
    if summary["failures"]:
        lines += ["", "Over the budget", ""] + [f"- {line}" for line in summary["failures"]]
    return "\n".join(lines) + "\n"


def dd_place(place):
    return place_text(place)
