#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import argparse
import json
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np
import pandas as pd
import scipy.sparse as sp
import scipy.sparse.linalg as spla
from scipy.spatial import cKDTree

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SIGNOFF = BUILD / "signoff"
VDD_VOLTS = 0.70
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
LAYER_INDEX = {name: index for index, name in enumerate(METALS)}

# neither the technology LEF nor setRC.tcl gives M8 or M9, so the M7 sheet resistance is
# carried up as in the sign-off; the extraction rules give 0.338 and 0.356 ohm per square,
# so these two layers are somewhat pessimistic
UPPER_METAL_OHMS = 0.401

LEVELS = {
    "nx_tile": {"macros": {}},
    "nx_cluster": {"macros": {
        "nx_tile": BUILD / "nx_tile" / "views" / "nx_tile.lef",
        "fakeram_256x128": None,
    }},
}

# sign-off runs and the folder of the analysis, as the command line sets them
RUNS = {"nx_tile": SIGNOFF / "nx_tile_full", "nx_cluster": SIGNOFF / "nx_cluster_full"}
SETTINGS = {"work": BUILD / "power_integrity", "label": None}


class InputError(Exception):
    pass


def add_input_options(parser):
    parser.add_argument("--tile-run", type=Path, default=RUNS["nx_tile"], help="sign-off run folder of the tile")
    parser.add_argument("--cluster-run", type=Path, default=RUNS["nx_cluster"],
                        help="sign-off run folder of the cluster, its power taken over the peak window")
    parser.add_argument("--tile-lef", type=Path, default=LEVELS["nx_cluster"]["macros"]["nx_tile"])
    parser.add_argument("--work", type=Path, default=SETTINGS["work"], help="folder of the analysis")
    parser.add_argument("--label", help="what the runs are, for titles and reports")


def configure(args):
    RUNS["nx_tile"] = args.tile_run.resolve()
    RUNS["nx_cluster"] = args.cluster_run.resolve()
    LEVELS["nx_cluster"]["macros"]["nx_tile"] = args.tile_lef.resolve()
    SETTINGS["work"] = args.work.resolve()
    SETTINGS["label"] = args.label or f"sign-off runs {RUNS['nx_tile'].name} and {RUNS['nx_cluster'].name}"


def work():
    return SETTINGS["work"]


def label():
    return SETTINGS["label"]


def run_name(level):
    return str(RUNS[level])


def run_dir(level):
    run = RUNS[level]
    if not (run / "ir" / "VDD.current.csv").is_file():
        raise InputError(f"no sign-off drop analysis for {level} in {run}")
    return run


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty input {path}")
    return path


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set, so the kit's platform cannot be read")
    return Path(home) / "platforms" / "asap7"


def tech_lef():
    found = sorted((platform_dir() / "lef").glob("*tech*.lef"))
    if len(found) != 1:
        raise InputError(f"expected one technology LEF under {platform_dir() / 'lef'}, found {len(found)}")
    return found[0]


# kit resistances

def kit_resistances():
    lef_text = require(tech_lef()).read_text()
    widths, lef_ohms = {}, {}
    for block in re.finditer(r"^LAYER (\S+)(.*?)^END \1", lef_text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
        sheet = re.search(r"RESISTANCE RPERSQ ([\d.eE+-]+)", body)
        cut = re.search(r"^\s*RESISTANCE ([\d.eE+-]+)\s*;", body, re.M)
        if sheet:
            lef_ohms[name] = float(sheet.group(1))
        elif cut:
            lef_ohms[name] = float(cut.group(1))

    setrc = require(platform_dir() / "setRC.tcl")
    per_micron, per_cut = {}, {}
    for line in setrc.read_text().splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
        via = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if layer:
            per_micron[layer.group(1)] = float(layer.group(2))
        if via:
            per_cut[via.group(1)] = float(via.group(2))

    ohms, origin = {}, {}
    for name in METALS[:9]:
        if name in lef_ohms:
            ohms[name], origin[name] = lef_ohms[name], "technology LEF RESISTANCE RPERSQ"
        elif name in per_micron:
            ohms[name] = per_micron[name] * 1e3 * widths[name]
            origin[name] = (f"setRC.tcl {per_micron[name] * 1e3:.4g} ohm/um x technology LEF "
                            f"minimum width {widths[name]} um")
        else:
            ohms[name] = UPPER_METAL_OHMS
            origin[name] = "none in the kit, M7 value carried up"
    for name in CUTS[:8]:
        if name in lef_ohms:
            ohms[name], origin[name] = lef_ohms[name], "technology LEF RESISTANCE"
        elif name in per_cut:
            ohms[name] = per_cut[name] * 1e3
            origin[name] = "setRC.tcl per cut"
        else:
            raise InputError(f"no resistance for {name} in the kit")
    return ohms, origin, {"lef_has_resistance": bool(lef_ohms), "widths": widths}


def extraction_rule_sheet(layer, width):
    rules = require(platform_dir() / "rcx_patterns.rules").read_text()
    number = METALS.index(layer) + 1
    match = re.search(rf"^Metal {number} RESOVER 0\s*\nDIST count \d+ width [\d.]+\s*\n"
                      rf"0 0 0 ([\d.eE+-]+)", rules, re.M)
    if not match:
        raise InputError(f"no RESOVER table for {layer} in the extraction rules")
    return float(match.group(1)) * 1e3 * width


# layout

def def_statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if "".join(buffer).strip():
        raise InputError("unterminated DEF statement")


def read_def(path, nets):
    path = require(path)
    units, vias, components, wires, placed, pins = None, {}, {}, [], [], []
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            head = line.split()
            if not head:
                continue
            if head[0] == "UNITS":
                units = float(head[3])
            elif head[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "PINS"):
                section = head[0]
                body = []
                for inner in lines:
                    if inner.split()[:2] == ["END", section]:
                        break
                    body.append(inner.strip())
                for statement in def_statements(body):
                    if section == "VIAS":
                        name, definition = parse_def_via(statement)
                        vias[name] = definition
                    elif section == "COMPONENTS":
                        parts = statement.split()
                        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
                        if place:
                            components[parts[1]] = (parts[2], float(place.group(1)), float(place.group(2)),
                                                    place.group(3))
                    elif section == "PINS":
                        pins.extend(parse_def_pin(statement, nets))
                    elif section == "SPECIALNETS":
                        parts = statement.split()
                        if len(parts) > 1 and parts[1] in nets:
                            parse_special_net(statement, parts[1], wires, placed)
    if units is None:
        raise InputError(f"{path}: no UNITS")
    scale = 1.0 / units
    for wire in wires:
        wire["width"] *= scale
        wire["points"] = [(x * scale, y * scale) for x, y in wire["points"]]
    placed = [(net, name, x * scale, y * scale) for net, name, x, y in placed]
    pins = [(net, layer, box * scale) for net, layer, box in pins]
    for definition in vias.values():
        definition["scale"] = scale
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    return {"vias": vias, "components": components, "wires": wires, "placed": placed, "pins": pins}


def parse_def_via(statement):
    parts = statement.split()
    name = parts[1]
    if "VIARULE" in parts:
        def field(key, count):
            index = parts.index(key)
            return parts[index + 1:index + 1 + count]
        layers = field("LAYERS", 3)
        cut = [float(v) for v in field("CUTSIZE", 2)]
        spacing = [float(v) for v in field("CUTSPACING", 2)]
        rows, cols = (int(v) for v in field("ROWCOL", 2)) if "ROWCOL" in parts else (1, 1)
        origin = [float(v) for v in field("ORIGIN", 2)] if "ORIGIN" in parts else [0.0, 0.0]
        if "PATTERN" in parts:
            raise InputError(f"via {name}: cut PATTERN is not handled")
        pitch_x, pitch_y = cut[0] + spacing[0], cut[1] + spacing[1]
        xs = (np.arange(cols) - (cols - 1) / 2) * pitch_x + origin[0]
        ys = (np.arange(rows) - (rows - 1) / 2) * pitch_y + origin[1]
        grid_x, grid_y = np.meshgrid(xs, ys)
        sizes = np.tile(cut, (grid_x.size, 1))
        return name, {"cut_layer": layers[1], "cuts": np.column_stack([grid_x.ravel(), grid_y.ravel()]),
                      "sizes": sizes, "rows": rows}
    cuts, sizes, cut_layer = [], [], None
    for match in re.finditer(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
        layer = match.group(1)
        if layer.startswith("V"):
            cut_layer = layer
            x0, y0, x1, y1 = (float(match.group(i)) for i in range(2, 6))
            cuts.append(((x0 + x1) / 2, (y0 + y1) / 2))
            sizes.append((x1 - x0, y1 - y0))
    if "POLYGON" in statement or cut_layer is None:
        raise InputError(f"via {name}: no cut rectangles")
    return name, {"cut_layer": cut_layer, "cuts": np.array(cuts), "sizes": np.array(sizes),
                  "rows": len(set(c[1] for c in cuts))}


def parse_def_pin(statement, nets):
    net = re.search(r"\+ NET (\S+)", statement)
    if not net or net.group(1) not in nets:
        return []
    shapes = []
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
    for match in re.finditer(r"\+ LAYER (\S+) (?:MASK \d+ |SPACING \d+ |DESIGNRULEWIDTH \d+ )*"
                             r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
        box = np.array([float(match.group(i)) for i in range(2, 6)])
        if not placed or placed.group(3) != "N":
            raise InputError(f"pin of {net.group(1)}: only unrotated placed pins are handled")
        box += [float(placed.group(1)), float(placed.group(2))] * 2
        shapes.append((net.group(1), match.group(1), box))
    return shapes


def parse_special_net(statement, net, wires, placed):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    element = None

    def flush():
        if element and element["width"] > 0 and len(element["points"]) > 1:
            wires.append({"net": net, "layer": element["layer"], "width": element["width"],
                          "points": element["points"], "shape": element["shape"]})

    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                flush()
                skip = 3 if keyword == "SHIELD" else 2
                element = {"layer": tokens[index + skip], "width": float(tokens[index + skip + 1]),
                           "points": [], "shape": None, "last": None}
                index += skip + 2
            elif keyword == "SHAPE" and element is not None:
                element["shape"] = tokens[index + 2]
                index += 3
            elif keyword in ("RECT", "POLYGON", "VIA"):
                raise InputError(f"{net}: special {keyword} shapes are not handled")
            else:
                flush()
                element = None
                index += 3 if keyword in ("MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                          "VOLTAGE", "FIXEDBUMP") else 2
        elif token == "NEW":
            flush()
            element = {"layer": tokens[index + 1], "width": float(tokens[index + 2]), "points": [],
                       "shape": None, "last": None}
            index += 3
        elif token == "(" and element is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = element["last"]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            element["last"] = (x, y)
            element["points"].append((x, y))
            index = end + 1
        elif element is not None:
            if token == "DO":
                raise InputError(f"{net}: via arrays with DO are not handled")
            if element["last"] is None:
                raise InputError(f"{net}: via {token} without a point")
            placed.append((net, token, element["last"][0], element["last"][1]))
            index += 1
        else:
            raise InputError(f"{net}: unparsed special wiring token {token}")
    flush()


def lef_vias(path):
    text = require(path).read_text()
    vias = {}
    for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        cut_layer, cuts, sizes = None, [], []
        layer = None
        for line in block.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer and layer.startswith("V"):
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                cut_layer = layer
                cuts.append(((x0 + x1) / 2, (y0 + y1) / 2))
                sizes.append((x1 - x0, y1 - y0))
        if cut_layer:
            vias[block.group(1)] = {"cut_layer": cut_layer, "cuts": np.array(cuts), "sizes": np.array(sizes),
                                    "scale": 1.0, "rows": len(set(c[1] for c in cuts))}
    return vias


def cut_classes():
    # the kit's long power via cuts count as several cuts (LEF58_CUTCLASS ... CUTS n)
    text = require(tech_lef()).read_text()
    classes = {}
    for block in re.finditer(r"^LAYER (V\d)\b(.*?)^END \1", text, re.M | re.S):
        for match in re.finditer(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", block.group(2)):
            classes.setdefault(block.group(1), []).append(
                (float(match.group(1)), float(match.group(2)), int(match.group(3) or 1)))
    return classes


def cut_weight(layer, sizes, classes):
    weight = np.ones(len(sizes))
    for width, length, count in classes.get(layer, []):
        short, long = np.minimum(sizes[:, 0], sizes[:, 1]), np.maximum(sizes[:, 0], sizes[:, 1])
        match = (np.abs(short - width) < 1e-4) & (np.abs(long - length) < 1e-4)
        weight[match] = count
    return weight


def lef_macro_pins(path, macro, net):
    text = require(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        raise InputError(f"{path}: no macro {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1))
    pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", block.group(1), re.M | re.S)
    if not pin or not size:
        raise InputError(f"{path}: macro {macro} has no SIZE or no pin {net}")
    shapes, layer = [], None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, np.array([float(v) for v in words[1:5]])))
        elif words[:1] == ["POLYGON"]:
            raise InputError(f"{path}: polygon pins are not handled")
    return (float(size.group(1)), float(size.group(2))), shapes


def place_box(box, origin_x, origin_y, orient, width, height):
    x0, y0, x1, y1 = box
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise InputError(f"macro orientation {orient} is not handled")
    return np.array([origin_x + xs[0], origin_y + ys[0], origin_x + xs[1], origin_y + ys[1]])


# sign-off tables

def read_resistors(path):
    frame = pd.read_csv(require(path))
    expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                "Node1 X location", "Node1 Y location", "Current"]
    if list(frame.columns) != expected or frame.isna().any().any() or frame.empty:
        raise InputError(f"{path}: unexpected columns or unparsed values")
    for column in ("Node0 Layer", "Node1 Layer"):
        unknown = set(frame[column]) - set(METALS)
        if unknown:
            raise InputError(f"{path}: unknown layers {sorted(unknown)}")
    return frame


def read_pin_voltages(path):
    frame = pd.read_csv(require(path))
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if list(frame.columns) != expected or frame.isna().any().any() or frame.empty:
        raise InputError(f"{path}: unexpected columns or unparsed values")
    frame["Instance"] = frame["Instance"].str.replace("\\", "", regex=False)
    return frame


def read_instance_power(path):
    frame = pd.read_csv(require(path), sep="\t")
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if list(frame.columns) != expected or frame.isna().any().any() or frame.empty:
        raise InputError(f"{path}: unexpected columns or unparsed values")
    return frame


def tile_power_w():
    report = json.loads(require(RUNS["nx_tile"] / "report.json").read_text())
    return float(report["figures"]["power_mw"]) * 1e-3


SRAM_POWER_W = 3.0e-3


# mesh

def node_keys(layer, x, y):
    return (layer.astype(np.int64) << 52) | (np.rint(x * 1e4).astype(np.int64) << 26) | np.rint(y * 1e4).astype(np.int64)


class Mesh:
    pass


def assign_cuts(points, in_row, nodes, node_x, node_y):
    # a cut of a long single-row array belongs to the rail node at or to its left, as the
    # sign-off's own grid model splits such arrays; any other cut goes to the nearest node
    _, nearest = cKDTree(np.column_stack([node_x[nodes], node_y[nodes]])).query(points)
    chosen = nodes[nearest]
    if in_row.any():
        order = np.lexsort((node_x[nodes], node_y[nodes]))
        ordered = nodes[order]
        node_key = np.rint(node_y[ordered] * 1e4) * 1e8 + np.rint(node_x[ordered] * 1e4)
        cut_key = np.rint(points[in_row, 1] * 1e4) * 1e8 + np.rint(points[in_row, 0] * 1e4)
        position = np.searchsorted(node_key, cut_key, side="right") - 1
        valid = position >= 0
        floor = ordered[np.clip(position, 0, len(ordered) - 1)]
        valid &= np.abs(node_y[floor] - points[in_row, 1]) < 1e-4
        rows = np.flatnonzero(in_row)
        chosen[rows[valid]] = floor[valid]
    return chosen


def wire_widths(segments, wires, layer_name):
    # each segment is given the widest layout shape on its layer that holds it
    candidates = [w for w in wires if w["layer"] == layer_name]
    pieces = []
    for wire in candidates:
        points = wire["points"]
        for (ax, ay), (bx, by) in zip(points[:-1], points[1:]):
            pieces.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), wire["width"]))
    widths = np.zeros(len(segments))
    if not pieces:
        return widths
    pieces = np.array(pieces)
    half = pieces[:, 4] / 2
    boxes = np.column_stack([pieces[:, 0] - half, pieces[:, 1] - half, pieces[:, 2] + half, pieces[:, 3] + half])
    bucket = 5.0
    table = {}
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        for i in range(int(np.floor(x0 / bucket)), int(np.floor(x1 / bucket)) + 1):
            for j in range(int(np.floor(y0 / bucket)), int(np.floor(y1 / bucket)) + 1):
                table.setdefault((i, j), []).append(index)
    tolerance = 2e-4
    for row, (x0, y0, x1, y1) in enumerate(segments):
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        best = 0.0
        for index in table.get((int(np.floor(middle_x / bucket)), int(np.floor(middle_y / bucket))), ()):
            bx0, by0, bx1, by1 = boxes[index]
            if (bx0 - tolerance <= min(x0, x1) and max(x0, x1) <= bx1 + tolerance
                    and by0 - tolerance <= min(y0, y1) and max(y0, y1) <= by1 + tolerance):
                best = max(best, pieces[index, 4])
        widths[row] = best
    return widths


def build_mesh(level, net, log=print):
    setup = LEVELS[level]
    run = run_dir(level)
    ohms, origin, kit = kit_resistances()
    started = time.time()

    frame = read_resistors(run / "ir" / f"{net}.current.csv")
    layer0 = frame["Node0 Layer"].map(LAYER_INDEX).to_numpy()
    layer1 = frame["Node1 Layer"].map(LAYER_INDEX).to_numpy()
    x0, y0 = frame["Node0 X location"].to_numpy(float), frame["Node0 Y location"].to_numpy(float)
    x1, y1 = frame["Node1 X location"].to_numpy(float), frame["Node1 Y location"].to_numpy(float)
    keys, inverse = np.unique(np.concatenate([node_keys(layer0, x0, y0), node_keys(layer1, x1, y1)]),
                              return_inverse=True)
    count = len(frame)
    node0, node1 = inverse[:count], inverse[count:]
    node_layer = (keys >> 52).astype(np.int8)
    node_x = ((keys >> 26) & ((1 << 26) - 1)) / 1e4
    node_y = (keys & ((1 << 26) - 1)) / 1e4
    log(f"{level} {net}: {count} resistors, {len(keys)} nodes ({time.time() - started:.1f} s)")

    layout = read_def(run / "layout" / "final.def", (net,))
    wires = layout["wires"]
    macro_shapes = []
    for instance, (master, ox, oy, orient) in layout["components"].items():
        if master in setup["macros"]:
            lef = setup["macros"][master] or platform_dir() / "lef" / f"{master}.lef"
            (width, height), shapes = lef_macro_pins(lef, master, net)
            for layer, box in shapes:
                macro_shapes.append((instance, layer, place_box(box, ox, oy, orient, width, height)))
    for instance, layer, box in macro_shapes:
        horizontal = box[2] - box[0] >= box[3] - box[1]
        if horizontal:
            middle = (box[1] + box[3]) / 2
            wires.append({"layer": layer, "width": box[3] - box[1], "shape": "PIN",
                          "points": [(box[0], middle), (box[2], middle)]})
        else:
            middle = (box[0] + box[2]) / 2
            wires.append({"layer": layer, "width": box[2] - box[0], "shape": "PIN",
                          "points": [(middle, box[1]), (middle, box[3])]})

    conductance = np.zeros(count)
    width = np.full(count, np.nan)
    cuts = np.zeros(count)
    assigned = np.ones(count, bool)
    same = layer0 == layer1
    for layer in np.unique(layer0[same]):
        rows = np.flatnonzero(same & (layer0 == layer))
        name = METALS[layer]
        segments = np.column_stack([x0[rows], y0[rows], x1[rows], y1[rows]])
        found = wire_widths(segments, wires, name)
        if np.any(found <= 0):
            bad = rows[found <= 0][:5]
            raise InputError(f"{level} {net}: {np.sum(found <= 0)} {name} segments match no layout shape, "
                             f"first at {[(x0[b], y0[b], x1[b], y1[b]) for b in bad]}")
        # nodes of one wide strap may sit a little off its centre line, so a segment
        # is measured along its longer side
        length = np.maximum(np.abs(segments[:, 2] - segments[:, 0]), np.abs(segments[:, 3] - segments[:, 1]))
        if np.any(np.minimum(np.abs(segments[:, 2] - segments[:, 0]), np.abs(segments[:, 3] - segments[:, 1]))
                  > found / 2 + 1e-4):
            raise InputError(f"{level} {net}: {name} segment leaving its strap sideways")
        length = np.maximum(length, 1e-4)
        width[rows] = found
        conductance[rows] = found / (ohms[name] * length)
        log(f"  {name}: {len(rows)} segments, widths {', '.join(f'{w:g}' for w in sorted(set(np.round(found, 4)))[:6])} um")

    via_library = lef_vias(tech_lef())
    via_library.update(layout["vias"])
    classes = cut_classes()
    cut_points, cut_weights, cut_rows = {}, {}, {}
    for _, name, px, py in layout["placed"]:
        if name not in via_library:
            raise InputError(f"{level} {net}: via {name} has no definition")
        definition = via_library[name]
        points = definition["cuts"] * definition["scale"] + [px, py]
        layer = definition["cut_layer"]
        cut_points.setdefault(layer, []).append(points)
        cut_weights.setdefault(layer, []).append(cut_weight(layer, definition["sizes"] * definition["scale"], classes))
        single_row = definition["rows"] == 1 and len(points) > 8
        cut_rows.setdefault(layer, []).append(np.full(len(points), single_row))
    unmatched_rows = 0
    stray_cuts = 0
    for lower in np.unique(np.minimum(layer0, layer1)[~same]):
        rows = np.flatnonzero(~same & (np.minimum(layer0, layer1) == lower))
        cut_name = CUTS[lower]
        if np.any(np.abs(layer0[rows] - layer1[rows]) != 1):
            raise InputError(f"{level} {net}: via row skipping a layer at {cut_name}")
        bottom = np.where(layer0[rows] == lower, node0[rows], node1[rows])
        top = np.where(layer0[rows] == lower, node1[rows], node0[rows])
        if cut_name not in cut_points:
            raise InputError(f"{level} {net}: {cut_name} rows but no {cut_name} vias in the layout")
        points = np.concatenate(cut_points[cut_name])
        weights = np.concatenate(cut_weights[cut_name])
        in_row = np.concatenate(cut_rows[cut_name])
        bottom_nodes, top_nodes = np.unique(bottom), np.unique(top)
        near_bottom = assign_cuts(points, in_row, bottom_nodes, node_x, node_y)
        near_top = assign_cuts(points, in_row, top_nodes, node_x, node_y)
        pair_key = near_bottom.astype(np.int64) * len(keys) + near_top
        row_key = bottom.astype(np.int64) * len(keys) + top
        order = np.argsort(row_key)
        sorted_keys = row_key[order]
        where = np.clip(np.searchsorted(sorted_keys, pair_key), 0, len(sorted_keys) - 1)
        cut_row = np.where(sorted_keys[where] == pair_key, order[where], -1)
        # the sign-off merges some via nodes into nodes of the strap above, so a cut whose
        # pair is not a row goes to the row of its lower node that ends nearest to it
        misses = np.flatnonzero(cut_row < 0)
        if len(misses):
            by_bottom = {}
            for row_index, node in enumerate(bottom):
                by_bottom.setdefault(node, []).append(row_index)
            by_top = {}
            for row_index, node in enumerate(top):
                by_top.setdefault(node, []).append(row_index)
            for cut in misses:
                choices = by_bottom.get(near_bottom[cut]) or by_top.get(near_top[cut])
                if not choices:
                    continue
                ends = np.array([[node_x[top[c]], node_y[top[c]], node_x[bottom[c]], node_y[bottom[c]]] for c in choices])
                distance = (np.hypot(ends[:, 0] - points[cut, 0], ends[:, 1] - points[cut, 1])
                            + np.hypot(ends[:, 2] - points[cut, 0], ends[:, 3] - points[cut, 1]))
                cut_row[cut] = choices[int(np.argmin(distance))]
        placed_cuts = cut_row >= 0
        row_cuts = np.bincount(cut_row[placed_cuts], weights=weights[placed_cuts], minlength=len(rows))
        hit = row_cuts > 0
        unmatched = ~hit
        # a row that no cut falls to gets one cut, the least a via can have
        row_cuts[unmatched] = 1.0
        unmatched_rows += int(unmatched.sum())
        cuts[rows] = row_cuts
        assigned[rows] = hit
        conductance[rows] = row_cuts / ohms[cut_name]
        log(f"  {cut_name}: {len(rows)} via rows, {len(points)} cuts, {int(unmatched.sum())} rows with no cut, "
            f"{int((~placed_cuts).sum())} cuts off the mesh, cuts per row {row_cuts.min():g} to {row_cuts.max():g}")

    mesh = Mesh()
    mesh.level, mesh.net = level, net
    mesh.node_layer, mesh.node_x, mesh.node_y = node_layer, node_x, node_y
    mesh.node0, mesh.node1, mesh.conductance = node0, node1, conductance
    mesh.width, mesh.cuts, mesh.cut_assigned = width, cuts, assigned
    mesh.edge_layer0, mesh.edge_layer1 = layer0.astype(np.int8), layer1.astype(np.int8)
    mesh.signoff_current = frame["Current"].to_numpy(float)
    mesh.ohms, mesh.origin, mesh.kit = ohms, origin, kit
    mesh.unmatched_vias, mesh.stray_cuts = unmatched_rows, stray_cuts
    mesh.macro_shapes = macro_shapes
    mesh.layout = layout
    return mesh


def nodes_in_box(mesh, layer, box, tolerance=1e-4):
    return np.flatnonzero((mesh.node_layer == LAYER_INDEX[layer])
                          & (mesh.node_x >= box[0] - tolerance) & (mesh.node_x <= box[2] + tolerance)
                          & (mesh.node_y >= box[1] - tolerance) & (mesh.node_y <= box[3] + tolerance))


def source_nodes(mesh):
    if mesh.level == "nx_tile":
        shapes = [(layer, box) for net, layer, box in mesh.layout["pins"] if net == mesh.net]
        described = "the tile's own M6 pins"
    else:
        config = tomllib.loads(require(ROOT / "signoff" / "nx_cluster.toml").read_text())
        points = config["power"]["sources"][mesh.net]
        shapes = []
        for layer, x, y in points:
            strap = [w for w in mesh.layout["wires"] if w["layer"] == layer and w.get("shape") != "PIN"
                     and min(p[0] for p in w["points"]) - w["width"] / 2 <= x <= max(p[0] for p in w["points"]) + w["width"] / 2
                     and min(p[1] for p in w["points"]) - w["width"] / 2 <= y <= max(p[1] for p in w["points"]) + w["width"] / 2]
            if not strap:
                raise InputError(f"source point {layer} ({x}, {y}) of {mesh.net} lies on no strap")
            half = max(w["width"] for w in strap) / 2
            shapes.append((layer, np.array([x - half, y - half, x + half, y + half])))
        described = "the bump feed points of the sign-off configuration, one strap width square each"
    found = np.unique(np.concatenate([nodes_in_box(mesh, layer, box) for layer, box in shapes]))
    if len(found) == 0:
        raise InputError(f"{mesh.level} {mesh.net}: no mesh node under the supply sources")
    return found, described, len(shapes)


TERM_SIEMENS = 1e4


def attach_instances(mesh, pins):
    # A cell loads the last rail node at or before its pin's centre, because that is the node
    # the sign-off ties it to. The nearest node put a clock leaf buffer's whole current one
    # node over and read the tile's worst static drop 8% low. A macro gets a node of its own,
    # tied to the node nearest the centre of each of its pin shapes.
    m1 = np.flatnonzero(mesh.node_layer == LAYER_INDEX["M1"])
    order = np.lexsort((mesh.node_x[m1], mesh.node_y[m1]))
    m1 = m1[order]
    rail_y = mesh.node_y[m1]
    rails = {}
    starts = np.flatnonzero(np.r_[True, np.diff(rail_y) != 0])
    ends = np.r_[starts[1:], len(m1)]
    for start, end in zip(starts, ends):
        rails[round(rail_y[start], 4)] = m1[start:end]

    size = len(mesh.node_x)
    macros, term_nodes = {}, {}
    for instance, layer, box in mesh.macro_shapes:
        inside = nodes_in_box(mesh, layer, box)
        if len(inside) == 0:
            continue
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = inside[np.argmin(np.hypot(mesh.node_x[inside] - centre_x, mesh.node_y[inside] - centre_y))]
        macros.setdefault(instance, []).append(nearest)
    term_a, term_b = [], []
    for instance in sorted(macros):
        term_nodes[instance] = size + len(term_nodes)
        for node in sorted(set(macros[instance])):
            term_a.append(term_nodes[instance])
            term_b.append(node)

    rows, nodes = [], []
    names = pins["Instance"].to_numpy()
    xs, ys = pins["X location"].to_numpy(float), pins["Y location"].to_numpy(float)
    missing = []
    for index, (name, x, y) in enumerate(zip(names, xs, ys)):
        if name in term_nodes:
            rows.append(index), nodes.append(term_nodes[name])
            continue
        rail = rails.get(round(y, 4))
        if rail is None:
            missing.append(name)
            continue
        before = np.searchsorted(mesh.node_x[rail], x + 5e-5, side="right") - 1
        rows.append(index), nodes.append(rail[max(before, 0)])
    missing += [name for name, _, _ in mesh.macro_shapes if name not in term_nodes and name in set(names)]
    mesh.macro_pin_nodes = {name: np.unique(np.concatenate([nodes_in_box(mesh, layer, box)
                                                            for instance, layer, box in mesh.macro_shapes
                                                            if instance == name]))
                            for name in term_nodes}
    if missing:
        raise InputError(f"{mesh.level} {mesh.net}: {len(missing)} instance pins have no mesh node, first {missing[:3]}")
    total = size + len(term_nodes)
    tap = sp.csr_matrix((np.ones(len(rows)), (rows, nodes)), shape=(len(names), total))
    terms = (np.array(term_a, dtype=np.int64), np.array(term_b, dtype=np.int64))
    return tap, terms, term_nodes


def conductance_matrix(mesh, terms=None):
    size = len(mesh.node_x)
    a, b, g = mesh.node0, mesh.node1, mesh.conductance
    if terms is not None and len(terms[0]):
        size = max(size, int(terms[0].max()) + 1)
        a, b = np.r_[a, terms[0]], np.r_[b, terms[1]]
        g = np.r_[g, np.full(len(terms[0]), TERM_SIEMENS)]
    matrix = sp.coo_matrix((np.r_[g, g, -g, -g], (np.r_[a, b, a, b], np.r_[a, b, b, a])), shape=(size, size))
    return matrix.tocsc()


def solve_static(mesh, tap, terms, currents, sources):
    # the static drop is the solution with the sources held at zero and the loads drawn out
    matrix = conductance_matrix(mesh, terms)
    size = matrix.shape[0]
    free = np.ones(size, bool)
    free[sources] = False
    injection = tap.T @ currents
    reduced = matrix[free][:, free].tocsc()
    drop = np.zeros(size)
    factor = spla.splu(reduced, permc_spec="MMD_AT_PLUS_A")
    drop[free] = factor.solve(injection[free])
    return drop


def branch_currents(mesh, potential):
    return mesh.conductance * (potential[mesh.node0] - potential[mesh.node1])


def static_loads(level, pins):
    power = read_instance_power(run_dir(level) / "power" / "instances.tsv")
    watts = dict(zip(power["instance"], power["total_w"]))
    cells = dict(zip(power["instance"], power["cell"]))
    extra = {"nx_tile": tile_power_w(), "fakeram_256x128": SRAM_POWER_W}
    currents = []
    for name in pins["Instance"]:
        if name not in watts:
            raise InputError(f"{level}: no power for instance {name}")
        currents.append((watts[name] + extra.get(cells[name], 0.0)) / VDD_VOLTS)
    return np.array(currents), cells


def validate(level, out_dir, log=print):
    report = []
    figures = {}
    for net in ("VDD", "VSS"):
        started = time.time()
        mesh = build_mesh(level, net, log=log)
        pins = read_pin_voltages(run_dir(level) / "ir" / f"{net}.voltage.csv")
        sources, described, boxes = source_nodes(mesh)
        tap, terms, macros = attach_instances(mesh, pins)
        currents, cells = static_loads(level, pins)
        drop = solve_static(mesh, tap, terms, currents, sources)
        ours = tap @ drop
        if net == "VDD":
            theirs = VDD_VOLTS - pins["Voltage"].to_numpy(float)
        else:
            theirs = pins["Voltage"].to_numpy(float)
        worst_theirs, worst_ours = theirs.max(), ours.max()
        error = ours - theirs
        is_macro = pins["Instance"].isin(macros).to_numpy()
        flow = np.abs(branch_currents(mesh, drop[:len(mesh.node_x)]))
        signoff = mesh.signoff_current
        big = signoff > 0.05 * signoff.max()
        current_error = np.median(np.abs(flow[big] - signoff[big]) / signoff[big])
        elapsed = time.time() - started
        figures[net] = {
            "worst_signoff_mv": worst_theirs * 1e3, "worst_mesh_mv": worst_ours * 1e3,
            "worst_error_pct": 100 * (worst_ours - worst_theirs) / worst_theirs,
            "max_pin_error_mv": np.abs(error).max() * 1e3,
            "max_pin_error_pct_of_worst": 100 * np.abs(error).max() / worst_theirs,
            "rms_pin_error_mv": np.sqrt(np.mean(error ** 2)) * 1e3,
            "p99_pin_error_pct_of_worst": 100 * np.percentile(np.abs(error), 99) / worst_theirs,
            "pins_within_3pct": float(np.mean(np.abs(error) <= 0.03 * worst_theirs)),
            "pins": int(len(error)),
            "macro_pin_error_mv": {name: float(e * 1e3) for name, e in zip(pins["Instance"][is_macro], error[is_macro])},
            "median_branch_current_error_pct": 100 * current_error,
            "source_nodes": int(len(sources)), "source_boxes": boxes, "sources": described,
            "nodes": int(len(mesh.node_x)), "resistors": int(len(mesh.node0)),
            "via_rows_without_cut": mesh.unmatched_vias, "seconds": elapsed,
            "total_current_a": float(currents.sum()),
        }
        np.savez_compressed(out_dir / "mesh" / f"{level}_{net}.npz",
                            node_layer=mesh.node_layer, node_x=mesh.node_x, node_y=mesh.node_y,
                            node0=mesh.node0, node1=mesh.node1, conductance=mesh.conductance,
                            width=mesh.width, cuts=mesh.cuts, cut_assigned=mesh.cut_assigned,
                            edge_layer0=mesh.edge_layer0,
                            edge_layer1=mesh.edge_layer1, signoff_current=mesh.signoff_current,
                            sources=sources, tap_data=tap.data, tap_indices=tap.indices, tap_indptr=tap.indptr,
                            tap_shape=np.array(tap.shape), instances=pins["Instance"].to_numpy(str),
                            pin_x=pins["X location"].to_numpy(float), pin_y=pins["Y location"].to_numpy(float),
                            static_drop=drop, static_current=currents, term_a=terms[0], term_b=terms[1],
                            macros=np.array(sorted(macros), dtype=str),
                            macro_term=np.array([macros[name] for name in sorted(macros)], dtype=np.int64),
                            macro_pin_nodes=np.concatenate([mesh.macro_pin_nodes[name] for name in sorted(macros)]
                                                           or [np.zeros(0, np.int64)]),
                            macro_pin_count=np.array([len(mesh.macro_pin_nodes[name]) for name in sorted(macros)],
                                                     dtype=np.int64),
                            macro_origin=np.array([mesh.layout["components"][name][1:3] for name in sorted(macros)]
                                                  or np.zeros((0, 2))),
                            macro_orient=np.array([mesh.layout["components"][name][3] for name in sorted(macros)],
                                                  dtype=str),
                            run=run_name(level))
        log(f"{level} {net}: worst drop sign-off {worst_theirs * 1e3:.4f} mV, mesh {worst_ours * 1e3:.4f} mV, "
            f"largest pin error {np.abs(error).max() * 1e3:.4f} mV ({elapsed:.0f} s)")
        if net == "VDD":
            figures["resistances"] = {name: {"ohms": mesh.ohms[name], "from": mesh.origin[name]} for name in mesh.ohms}
            figures["tech_lef_has_resistance"] = mesh.kit["lef_has_resistance"]
            figures["extraction_rules_ohm_per_square"] = {
                layer: extraction_rule_sheet(layer, mesh.kit["widths"][layer]) for layer in ("M7", "M8", "M9")}
    return figures


def write_validation(level, figures, path):
    lines = [f"Static check of the {level} supply mesh against the sign-off ({label()})", ""]
    lines.append(f"{'net':4} {'sign-off worst mV':>18} {'mesh worst mV':>14} {'worst err %':>12} "
                 f"{'max pin err mV':>15} {'% of worst':>11} {'rms mV':>8} {'p99 % of worst':>15} {'branch err %':>13}")
    for net in ("VDD", "VSS"):
        f = figures[net]
        lines.append(f"{net:4} {f['worst_signoff_mv']:18.4f} {f['worst_mesh_mv']:14.4f} {f['worst_error_pct']:12.2f} "
                     f"{f['max_pin_error_mv']:15.4f} {f['max_pin_error_pct_of_worst']:11.2f} "
                     f"{f['rms_pin_error_mv']:8.4f} {f['p99_pin_error_pct_of_worst']:15.2f} "
                     f"{f['median_branch_current_error_pct']:13.2f}")
    lines.append("")
    for net in ("VDD", "VSS"):
        f = figures[net]
        lines.append(f"{net}: {f['resistors']} resistors, {f['nodes']} nodes, {f['source_nodes']} source nodes "
                     f"under {f['source_boxes']} source shapes ({f['sources']}), {f['via_rows_without_cut']} via rows "
                     f"given one cut, load {f['total_current_a'] * 1e3:.3f} mA, {f['seconds']:.0f} s")
        if f["macro_pin_error_mv"]:
            worst = max(f["macro_pin_error_mv"].items(), key=lambda item: abs(item[1]))
            lines.append(f"{net}: largest macro pin error {worst[1]:.4f} mV at {worst[0]}")
    lines.append("")
    lines.append("Resistances used")
    for name, entry in figures["resistances"].items():
        lines.append(f"  {name:4} {entry['ohms']:8.4f}  {entry['from']}")
    lines.append(f"The technology LEF holds {'some' if figures['tech_lef_has_resistance'] else 'no'} RESISTANCE values.")
    rules = ", ".join(f"{k} {v:.3f}" for k, v in figures["extraction_rules_ohm_per_square"].items())
    lines.append(f"Extraction rules (RESOVER at minimum width), ohm per square: {rules}.")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build the supply mesh of a level and check it statically against the sign-off.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--bar-pct", type=float, default=5.0)
    add_input_options(parser)
    args = parser.parse_args()
    configure(args)
    out_dir = work() / "drop"
    (out_dir / "mesh").mkdir(parents=True, exist_ok=True)
    try:
        figures = validate(args.level, out_dir)
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    write_validation(args.level, figures, out_dir / f"{args.level}_static_check.txt")
    (out_dir / f"{args.level}_static_check.json").write_text(json.dumps(figures, indent=1, default=float))
    # the bar is on the worst drop and on the 99th percentile of the pin errors, so that a
    # single stray pin does not decide the check
    worst = max(abs(figures[net]["worst_error_pct"]) for net in ("VDD", "VSS"))
    spread = max(figures[net]["p99_pin_error_pct_of_worst"] for net in ("VDD", "VSS"))
    worst_mv = max(abs(figures[net]["worst_mesh_mv"] - figures[net]["worst_signoff_mv"]) for net in ("VDD", "VSS"))
    spread_mv = max(figures[net]["p99_pin_error_pct_of_worst"] * figures[net]["worst_signoff_mv"] / 100
                    for net in ("VDD", "VSS"))
    text = (f"{args.level} worst drop off by {worst:.2f}% ({worst_mv:.3f} mV), 99th percentile pin error "
            f"{spread:.2f}% of the worst drop ({spread_mv:.3f} mV), bar {args.bar_pct}%")
    if worst > args.bar_pct or spread > args.bar_pct:
        print(f"FAIL: {text}")
        return 1
    print(f"PASS: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
