#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from decap_char import InputError, kind_of, read_def_components, read_lefs  # noqa: E402

ROTATED = {"W", "E", "FW", "FE"}
DECAP_SIZES = ("x1", "x2", "x4", "x6", "x10")


def read_table(path, columns):
    if not Path(path).is_file():
        raise InputError(f"{path}: not found")
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [c for c in columns if c not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path}: columns {missing} missing")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        raise InputError(f"{path}: {column} of {row.get('master') or row.get('instance')} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{path}: {column} of {row.get('master') or row.get('instance')} is not finite")
    return value


def read_power(path):
    power = {}
    for row in read_table(path, ("instance", "cell", "total_w")):
        power[row["instance"]] = (row["cell"], number(row, "total_w", path))
    return power


class Grid:
    def __init__(self, width, height, step):
        self.step = step
        self.columns = math.ceil(width / step - 1e-9)
        self.rows = math.ceil(height / step - 1e-9)
        edges_x = np.minimum(np.arange(self.columns + 1) * step, width)
        edges_y = np.minimum(np.arange(self.rows + 1) * step, height)
        self.area = np.outer(np.diff(edges_y), np.diff(edges_x))
        self.width, self.height = width, height

    def zeros(self):
        return np.zeros((self.rows, self.columns))

    def spread_small(self, target, x0, y0, x1, y1, values):
        if len(values) == 0:
            return
        if np.any(x1 - x0 > self.step) or np.any(y1 - y0 > self.step):
            raise InputError("a standard cell is wider or taller than a region")
        area = (x1 - x0) * (y1 - y0)
        column = np.minimum((x0 / self.step).astype(int), self.columns - 1)
        row = np.minimum((y0 / self.step).astype(int), self.rows - 1)
        split_x = np.minimum((column + 1) * self.step, x1)
        split_y = np.minimum((row + 1) * self.step, y1)
        for dx, width in ((0, split_x - x0), (1, x1 - split_x)):
            for dy, height in ((0, split_y - y0), (1, y1 - split_y)):
                share = values * width * height / area
                keep = (width > 0) & (height > 0)
                np.add.at(target, (np.minimum(row[keep] + dy, self.rows - 1),
                                   np.minimum(column[keep] + dx, self.columns - 1)), share[keep])

    def spread_large(self, target, x0, y0, x1, y1, value):
        total = (x1 - x0) * (y1 - y0)
        for row in range(int(y0 // self.step), min(self.rows, math.ceil(y1 / self.step))):
            for column in range(int(x0 // self.step), min(self.columns, math.ceil(x1 / self.step))):
                width = min(x1, (column + 1) * self.step) - max(x0, column * self.step)
                height = min(y1, (row + 1) * self.step) - max(y0, row * self.step)
                if width > 0 and height > 0:
                    target[row, column] += value * width * height / total


def outline(master_size, x, y, orientation, units):
    width, height = master_size
    if orientation in ROTATED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def build_level(name, def_path, power_path, cells, macros, caps, skipped, macro_power, step):
    layout = read_def_components(def_path)
    power = read_power(power_path)
    units = layout["units"]
    x_lo, y_lo, x_hi, y_hi = (v / units for v in layout["die"])
    if x_lo != 0 or y_lo != 0:
        raise InputError(f"{def_path}: die does not start at the origin")
    grid = Grid(x_hi, y_hi, step)

    placed = {instance: master for instance, master, *_ in layout["components"]}
    if len(placed) != len(layout["components"]):
        raise InputError(f"{def_path}: instance names repeat")
    counts = Counter(placed.values())
    uncharacterised = sorted(m for m in counts if m in cells and kind_of(m) in ("decap", "cell")
                             and m not in caps and m not in skipped)
    if uncharacterised:
        raise InputError(f"{def_path}: no characterised capacitance for {', '.join(uncharacterised)}")
    unknown = sorted(m for m in counts if m not in cells and m not in macros)
    if unknown:
        raise InputError(f"{def_path}: masters in no LEF: {', '.join(unknown)}")

    extra = sorted(set(power) - set(placed))
    if extra:
        raise InputError(f"{power_path}: {len(extra)} instances not in {def_path}, first {extra[0]}")
    unpowered = [i for i, m in placed.items() if i not in power and kind_of(m) == "cell" and m in cells]
    if unpowered:
        raise InputError(f"{power_path}: {len(unpowered)} placed cells have no power row, first {unpowered[0]}")
    wrong = [i for i in power if power[i][0] != placed[i]]
    if wrong:
        raise InputError(f"{power_path}: {wrong[0]} is {power[wrong[0]][0]} there and {placed[wrong[0]]} in the DEF")

    boxes = {"decap": [], "cell": [], "power": []}
    macro_boxes = []
    for instance, master, x, y, orientation in layout["components"]:
        if master in macros:
            box = outline(macros[master]["size"], x, y, orientation, units)
            if master not in macro_power:
                raise InputError(f"{def_path}: macro {master} has no power given")
            own = power.get(instance, (master, 0.0))[1]
            macro_boxes.append((instance, master, box, macro_power[master] + own, own))
            continue
        box = outline(cells[master]["size"], x, y, orientation, units)
        kind = kind_of(master)
        if kind in ("decap", "cell") and master in caps:
            boxes[kind].append((*box, caps[master]))
        if instance in power and power[instance][1] != 0.0:
            boxes["power"].append((*box, power[instance][1] * 1e6))

    grids = {}
    for key, items in boxes.items():
        grids[key] = grid.zeros()
        if items:
            array = np.array(items)
            grid.spread_small(grids[key], *array.T)
    for instance, master, box, total_w, _ in macro_boxes:
        grid.spread_large(grids["power"], *box, total_w * 1e6)

    return {"name": name, "def": def_path, "power_path": power_path, "grid": grid, "grids": grids,
            "counts": counts, "macros": macro_boxes, "power_total_uw": float(grids["power"].sum())}


def write_grid(level, path):
    grid = level["grid"]
    with open(path, "w") as table:
        table.write("x_um\ty_um\tdecap_fF\tpower_uw\tquiet_cell_fF\tarea_um2\n")
        for row in range(grid.rows):
            for column in range(grid.columns):
                table.write(f"{column * grid.step:g}\t{row * grid.step:g}\t"
                            f"{level['grids']['decap'][row, column]:.3f}\t{level['grids']['power'][row, column]:.4f}\t"
                            f"{level['grids']['cell'][row, column]:.3f}\t{grid.area[row, column]:.4f}\n")


def draw(level, quantity, path, title, caption, label):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    grid = level["grid"]
    values = level["grids"][quantity] / grid.area
    if quantity == "power":
        values = values * 1e3
    aspect = grid.height / grid.width
    figure, axes = plt.subplots(figsize=(10, max(4.8, 10 * aspect * 0.78 + 1.2)), dpi=100)
    image = axes.imshow(values, origin="lower", extent=(0, grid.columns * grid.step, 0, grid.rows * grid.step),
                        cmap="inferno" if quantity == "power" else "viridis", interpolation="nearest")
    for instance, master, (x0, y0, x1, y1), total_w, _ in level["macros"]:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white", linewidth=1.0))
        short = instance.split(".")[0].replace("u_", "")
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, short, color="white", fontsize=7, ha="center", va="center",
                  rotation=90 if (y1 - y0) > 2 * (x1 - x0) else 0)
    axes.set_xlim(0, grid.width)
    axes.set_ylim(0, grid.height)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=11)
    bar = figure.colorbar(image, ax=axes, fraction=0.03 if aspect < 0.75 else 0.046, pad=0.02)
    bar.set_label(label)
    figure.text(0.01, 0.01, caption, fontsize=8, va="bottom", ha="left", wrap=True)
    figure.tight_layout(rect=(0, 0.07 if aspect < 0.75 else 0.06, 1, 1))
    figure.savefig(path)
    plt.close(figure)


def run_name(path):
    parts = Path(path).resolve().parts
    return parts[-3] if len(parts) >= 3 else str(path)


def top_regions(level, count=10):
    grid = level["grid"]
    full = grid.area >= 0.5 * grid.step ** 2
    density = np.where(full, level["grids"]["power"] / grid.area, -1.0)
    order = np.argsort(density, axis=None)[::-1][:count]
    rows = []
    for flat in order:
        row, column = np.unravel_index(flat, density.shape)
        area = grid.area[row, column]
        rows.append((column * grid.step, row * grid.step, level["grids"]["power"][row, column] / area * 1e3,
                     level["grids"]["decap"][row, column] / area, level["grids"]["cell"][row, column] / area))
    return rows


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="Decap and power density maps of the tile and the cluster top.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-power", required=True, help="instance power table of the tile's own workload")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-power", required=True, help="instance power table of the cluster workload")
    parser.add_argument("--decap-caps", type=Path, required=True)
    parser.add_argument("--cell-caps", type=Path, required=True)
    parser.add_argument("--skipped", type=Path, help="masters left out of the characterisation, with reasons")
    parser.add_argument("--lef", action="append",
                        help="standard-cell LEF (repeat), default the platform's 7.5-track R, L and SL LEFs")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of the tile and of the SRAM")
    parser.add_argument("--tile-master", default="nx_tile")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    parser.add_argument("--tile-power-mw", type=float,
                        help="power spread over each tile outline, default the total of --tile-power")
    parser.add_argument("--sram-power-mw", type=float, default=3.0,
                        help="power of each SRAM besides its own row in the power table")
    parser.add_argument("--region", type=float, default=5.0, help="region edge in um")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        lef_paths = args.lef or sorted(str(p) for p in (platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")
                                       if "SRAM" not in p.name)
        cells = read_lefs(lef_paths)
        macros = read_lefs(args.macro_lef)
        for master in (args.tile_master, args.sram_master):
            if master not in macros:
                raise InputError(f"{master}: not in the macro LEFs")

        caps, decap_caps = {}, {}
        for row in read_table(args.decap_caps, ("master", "flavour", "capacitance_fF", "deck")):
            caps[row["master"]] = decap_caps[row["master"]] = number(row, "capacitance_fF", args.decap_caps)
        cell_caps = {}
        for row in read_table(args.cell_caps, ("master", "c_inputs_low_fF", "c_inputs_high_fF", "c_mean_fF")):
            caps[row["master"]] = cell_caps[row["master"]] = number(row, "c_mean_fF", args.cell_caps)
        skipped = {}
        if args.skipped:
            if not args.skipped.is_file():
                raise InputError(f"{args.skipped}: not found")
            with open(args.skipped) as listing:
                reader = csv.DictReader(listing, delimiter="\t")
                if reader.fieldnames != ["master", "reason"]:
                    raise InputError(f"{args.skipped}: expected the columns master and reason")
                skipped = {row["master"]: row["reason"] for row in reader}

        tile_power = read_power(args.tile_power)
        tile_total_mw = sum(w for _, w in tile_power.values()) * 1e3
        tile_mw = args.tile_power_mw if args.tile_power_mw is not None else tile_total_mw

        tile = build_level("nx_tile", args.tile_def, args.tile_power, cells, macros, caps, skipped, {}, args.region)
        cluster = build_level("nx_cluster", args.cluster_def, args.cluster_power, cells, macros, caps, skipped,
                              {args.tile_master: tile_mw * 1e-3, args.sram_master: args.sram_power_mw * 1e-3},
                              args.region)
    except InputError as error:
        sys.exit(f"decap_map: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    tiles = cluster["counts"][args.tile_master]
    srams = cluster["counts"][args.sram_master]
    tile_run, cluster_run = run_name(args.tile_power), run_name(args.cluster_power)

    # grids and pictures
    write_grid(tile, args.out / "nx_tile_grid.tsv")
    write_grid(cluster, args.out / "nx_cluster_grid.tsv")
    region = f"{args.region:g} um x {args.region:g} um regions"
    tile_decap_ff = float(tile["grids"]["decap"].sum())
    draw(tile, "decap", args.out / "nx_tile_decap.png",
         f"nx_tile decap density, {region}, from {args.tile_def}",
         f"DECAP cells of the tile's final DEF at the TT values of decap_caps.tsv (ngspice, 0.70 V, 25 C, 1 GHz). "
         f"Total {tile_decap_ff / 1e3:.2f} pF.", "decap capacitance (fF/um2)")
    draw(tile, "power", args.out / "nx_tile_power.png",
         f"nx_tile power density, {region}, run {tile_run}",
         f"Instance total power (internal, switching, leakage) of {args.tile_power}, the tile's own workload, "
         f"{tile['power_total_uw'] / 1e3:.2f} mW in all.", "power density (mW/mm2)")
    draw(cluster, "decap", args.out / "nx_cluster_decap.png",
         f"nx_cluster top decap density, {region}, from {args.cluster_def}",
         f"DECAP cells of the top only. The {tiles} tile outlines hold the tile's own "
         f"{tile_decap_ff / 1e3:.2f} pF each (see nx_tile_decap.png), not drawn here, and the {srams} SRAMs hold none.",
         "decap capacitance (fF/um2)")
    draw(cluster, "power", args.out / "nx_cluster_power.png",
         f"nx_cluster power density, {region}, run {cluster_run}",
         f"Top cells from {args.cluster_power}. Each tile spreads {tile_mw:.3f} mW (the tile's own workload total) "
         f"over its outline, each SRAM {args.sram_power_mw:.1f} mW plus its own table row. "
         f"{cluster['power_total_uw'] / 1e3:.2f} mW in all.", "power density (mW/mm2)")

    # summary
    lines = []
    say = lines.append
    say("Decoupling capacitance of the NX cluster")
    say("")
    say(f"Placements: {args.tile_def} (nx_tile) and {args.cluster_def} (nx_cluster top, {tiles} tiles and "
        f"{srams} SRAMs as macros). Whole-cluster figures are the top plus {tiles} times the tile.")
    say("Capacitance: VDD to VSS of each master from the kit's extracted cell netlists in ngspice at TT "
        "(0.70 V, 25 C), a 10 mV sine at 1 GHz on the supply after power-up from 0 V, "
        "C = Im(I)/(2 pi f V); see decap_caps.tsv and cell_caps.tsv.")
    say("")
    say("Cell counts")
    say(f"{'master':<26}{'tile':>10}{'top':>10}{'cluster':>12}")
    groups = {"decap": [], "filler": [], "tap": [], "cell": [], "macro": []}
    for master in sorted(set(tile["counts"]) | set(cluster["counts"])):
        groups["macro" if master in macros else kind_of(master)].append(master)

    def count_row(label, names):
        in_tile = sum(tile["counts"][m] for m in names)
        in_top = sum(cluster["counts"][m] for m in names)
        say(f"{label:<26}{in_tile:>10}{in_top:>10}{in_top + tiles * in_tile:>12}")

    for master in sorted(groups["decap"], key=lambda m: (m.split("_")[-1], int(m[6:].split("_")[0]))):
        count_row(master, [master])
    count_row("all DECAP", groups["decap"])
    for master in groups["filler"] + groups["tap"]:
        count_row(master, [master])
    count_row("other standard cells", groups["cell"])
    count_row("macros", groups["macro"])
    say("")
    say("Capacitance per decap master (fF)")
    say(f"{'size':<8}{'R':>10}{'L':>10}{'SL':>10}")
    for size in DECAP_SIZES:
        values = [decap_caps.get(f"DECAP{size}_ASAP7_75t_{f}") for f in ("R", "L", "SL")]
        say(f"{size:<8}" + "".join(f"{v:>10.3f}" if v is not None else f"{'-':>10}" for v in values))
    say("")

    def totals(level, kind):
        return sum(n * caps.get(m, 0.0) for m, n in level["counts"].items() if kind_of(m) == kind and m in cells)

    tile_decap, top_decap = totals(tile, "decap"), totals(cluster, "decap")
    tile_quiet, top_quiet = totals(tile, "cell"), totals(cluster, "cell")
    say("Total capacitance (pF)")
    say(f"{'':<34}{'tile':>10}{'top':>10}{'cluster':>12}")
    say(f"{'decap cells':<34}{tile_decap / 1e3:>10.2f}{top_decap / 1e3:>10.2f}"
        f"{(top_decap + tiles * tile_decap) / 1e3:>12.2f}")
    say(f"{'other cells, if all quiet':<34}{tile_quiet / 1e3:>10.2f}{top_quiet / 1e3:>10.2f}"
        f"{(top_quiet + tiles * tile_quiet) / 1e3:>12.2f}")
    say("The quiet-cell figure takes each cell at the mean of its inputs-low and inputs-high values. Cells that "
        "switch in a cycle give less, and neither figure holds the SRAMs, the grid's own capacitance or the "
        "well junctions of the fill.")
    if skipped:
        say("Not characterised, counted as 0 fF: " + ", ".join(f"{m} ({r})" for m, r in sorted(skipped.items())))
    say("")

    for level, run in ((tile, args.tile_power), (cluster, args.cluster_power)):
        say(f"{level['name']}: ten regions of highest power density ({run})")
        say(f"{'x_um':>8}{'y_um':>8}{'mW/mm2':>10}{'decap fF/um2':>14}{'quiet fF/um2':>14}")
        for x, y, density, decap, quiet in top_regions(level):
            say(f"{x:>8g}{y:>8g}{density:>10.1f}{decap:>14.2f}{quiet:>14.2f}")
        grid = level["grid"]
        area = grid.width * grid.height
        say(f"mean {level['power_total_uw'] / area * 1e3:.1f} mW/mm2 and "
            f"{level['grids']['decap'].sum() / area:.2f} fF/um2 of decap over {area:.0f} um2, "
            f"{level['power_total_uw'] / 1e3:.3f} mW in all")
        say("")
    say(f"The tile outlines at the top carry {tile_mw:.3f} mW each (the total of {args.tile_power}), the SRAMs "
        f"{args.sram_power_mw:.1f} mW each plus their rows in the top's table "
        f"({sum(m[4] for m in cluster['macros'] if m[1] == args.sram_master) * 1e3:.3f} mW for all {srams}). "
        "Power is spread over each outline by area. x_um and y_um are the lower-left corners of the regions.")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
