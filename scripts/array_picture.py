#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import PatchCollection  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

BROADCAST = ("clk", "ring_clk", "rst_n", "ring_rst_n", "seq_run", "scan_en")
COLOURS = ("tab:red", "tab:green", "tab:purple", "tab:brown", "tab:pink", "tab:olive")


def boxes(region, dbu):
    return [(box.left * dbu, box.bottom * dbu, box.width() * dbu, box.height() * dbu)
            for box in (polygon.bbox() for polygon in
                        region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each())]


def draw(axes, rects, colour, alpha, edge=None, width=0.0):
    axes.add_collection(PatchCollection([Rectangle((x, y), w, h) for x, y, w, h in rects], facecolor=colour,
                                        edgecolor=edge or colour, linewidth=width, alpha=alpha))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.lef + [arguments.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL picture: {path} is missing")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_obstructions = True
    lefdef.produce_net_names = True
    # the abstract's own shapes, not a layout named by FOREIGN
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    try:
        layout.read(arguments.def_file, options)
    except RuntimeError as error:
        sys.exit(f"FAIL picture: {arguments.def_file}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu

    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    def shapes(name):
        index = layers.get(name)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()

    for name in ("M8.OBS", "M9.OBS", "M7.PIN"):
        if shapes(name).is_empty():
            sys.exit(f"FAIL picture: no {name} shapes, so no abstract was read for the clusters")

    # routed wires by net, from the net name property of each shape
    wires = {name: db.Region() for name in BROADCAST}
    for metal in ("M7", "M8", "M9"):
        if metal not in layers:
            continue
        for shape in top.shapes(layers[metal]).each():
            name = shape.property(1)
            if name in wires:
                wires[name].insert(shape.polygon)
    if all(region.is_empty() for region in wires.values()):
        sys.exit(f"FAIL picture: {arguments.def_file} has no wire of the broadcast nets")

    outline = top.bbox()
    figure, (whole, zoom) = plt.subplots(1, 2, figsize=(16, 6), gridspec_kw={"width_ratios": [2.2, 1]},
                                         layout="constrained")
    views = ((whole, outline.left * dbu, outline.right * dbu, 0, outline.top * dbu),
             (zoom, 182.0, 218.0, 96.0, 104.0))
    m8_blocked = boxes(shapes("M8.OBS"), dbu)
    m9_blocked = boxes(shapes("M9.OBS"), dbu)
    m7_pins = boxes(shapes("M7.PIN"), dbu)
    for axes, left, right, bottom, top_edge in views:
        draw(axes, m8_blocked, "tab:blue", 0.18)
        draw(axes, m9_blocked, "tab:orange", 0.18)
        draw(axes, m7_pins, "black", 1.0)
        for (name, region), colour in zip(wires.items(), COLOURS):
            draw(axes, boxes(region, dbu), colour, 0.9, edge=colour, width=1.2)
            axes.plot([], [], color=colour, linewidth=3, label=name)
        for column in (0, 1):
            for row in (0, 1):
                axes.add_patch(Rectangle((column * 400, row * 200), 400, 200, fill=False, edgecolor="black",
                                         linewidth=0.8))
        axes.set_xlim(left, right)
        axes.set_ylim(bottom, top_edge)
        axes.set_aspect("equal" if axes is whole else "auto")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
    whole.set_title("2x2 array, M8 blocked (blue), M9 blocked (orange), routed nets")
    zoom.set_title("broadcast pins of u_cluster_r0_c0, stretched in y")
    whole.legend(loc="upper right", fontsize=7, ncol=3)
    figure.suptitle(arguments.title, fontsize=10)
    figure.savefig(arguments.out, dpi=110)
    print(f"picture: {arguments.out}")


if __name__ == "__main__":
    main()
