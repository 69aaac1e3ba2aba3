#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "2"

import argparse
import math
import re
import resource
import sys
import time
from pathlib import Path

import numpy as np

CLASSES = ["tile", "sram", "fetch", "channel", "outer"]
CATEGORIES = ["supply", "signal", "macro"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class InputError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} does not exist")
    if path.stat().st_size == 0:
        raise InputError(f"{what} {path} is empty")
    return path


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: expected a number, read '{token}'") from None


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: expected an integer, read '{token}'") from None


# orientation about an origin, DEF order
def orient_point(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise InputError(f"unknown orientation {orient}")


def orient_rect(orient, rect):
    x0, y0 = orient_point(orient, rect[0], rect[1])
    x1, y1 = orient_point(orient, rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# lef

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacing = None
        self.spacing_table = []

    def spacing_for(self, width):
        # the table's longest parallel run, else the plain rule
        value = self.spacing or 0.0
        for low, spacings in self.spacing_table:
            if width >= low - 1e-6:
                value = spacings[-1]
        return value


def lef_lines(path):
    text = require(path, "LEF").read_text()
    text = re.sub(r"#[^\n]*", " ", text)
    # quoted property values can hold keywords and semicolons, so they are blanked out
    text = re.sub(r'"[^"]*"', lambda match: " " + "\n" * match.group(0).count("\n"), text)
    for line_number, line in enumerate(text.split("\n"), 1):
        tokens = TOKEN.findall(line)
        if tokens:
            yield line_number, tokens


class LefReader:
    def __init__(self, scale):
        self.scale = scale
        self.layers, self.vias, self.macros = {}, {}, {}

    def read(self, path):
        self.block, self.name, self.current, self.table = None, None, None, False
        for line_number, tokens in lef_lines(path):
            where = f"{path}:{line_number}"
            try:
                self.line(tokens, where)
            except (IndexError, ValueError):
                raise InputError(f"{where}: unparsed line: {' '.join(tokens)[:80]}") from None

    def values(self, tokens, where):
        values = [t for t in tokens[1:] if t != ";"]
        if values[0] == "MASK":
            values = values[2:]
        return tuple(number(t, where) * self.scale for t in values[:4])

    def line(self, tokens, where):
        head = tokens[0]
        if self.block is None:
            if head in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(tokens) > 1:
                self.block, self.name = head, tokens[1]
            elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.block, self.name = head, head
            self.current, self.table = None, False
            if self.block == "LAYER":
                self.layers.setdefault(self.name, Layer(self.name))
            elif self.block == "VIA":
                self.vias[self.name] = []
            elif self.block == "MACRO":
                self.macros[self.name] = {"size": None, "rects": []}
            return
        if head == "END" and len(tokens) > 1 and tokens[1] == self.name:
            self.block, self.name = None, None
            return
        scale = self.scale
        if self.block == "LAYER":
            layer = self.layers[self.name]
            if head == "TYPE":
                layer.kind = tokens[1]
            elif head == "DIRECTION":
                layer.direction = tokens[1]
            elif head == "PITCH":
                layer.pitch = number(tokens[1], where) * scale
            elif head == "SPACINGTABLE":
                self.table = True
            elif head == "WIDTH" and self.table:
                values = [number(t, where) * scale for t in tokens[1:] if t != ";"]
                layer.spacing_table.append((values[0], values[1:]))
                self.table = tokens[-1] != ";"
            elif head == "WIDTH":
                layer.width = number(tokens[1], where) * scale
            elif head == "SPACING" and layer.spacing is None:
                layer.spacing = number(tokens[1], where) * scale
        elif self.block == "VIA":
            if head == "LAYER":
                self.current = tokens[1]
            elif head == "RECT" and self.current:
                self.vias[self.name].append((self.current, self.values(tokens, where)))
        elif self.block == "MACRO":
            macro = self.macros[self.name]
            if head == "SIZE":
                macro["size"] = (number(tokens[1], where) * scale, number(tokens[3], where) * scale)
            elif head == "LAYER":
                self.current = tokens[1]
            elif head == "RECT":
                macro["rects"].append((self.current, self.values(tokens, where)))
            elif head == "POLYGON":
                macro["rects"].append((self.current, None))


def read_lefs(paths, scale):
    reader = LefReader(scale)
    for path in paths:
        reader.read(path)
    return reader.layers, reader.vias, reader.macros


# def

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {"X": {}, "Y": {}}
        self.gcells = {"X": [], "Y": []}
        self.vias = {}
        self.rules = {}
        self.components = []
        self.shapes = {category: [] for category in CATEGORIES}
        self.counts = {key: 0 for key in ("nets", "special_nets", "net_signal_wires", "special_signal_wires",
                                          "signal_vias", "signal_rects", "supply_wires", "supply_vias",
                                          "supply_rects", "pin_shapes")}
        self.end = False


class DefReader:
    def __init__(self, path, layer, lef_vias, layers):
        self.path = path
        self.layer = layer
        self.lef_vias = lef_vias
        self.layers = layers
        self.design = Design()
        self.via_cache = {}

    def fail(self, line, message):
        raise InputError(f"{self.path}:{line}: {message}")

    def via_rects(self, name, line):
        if name in self.via_cache:
            return self.via_cache[name]
        if name in self.design.vias:
            shapes = self.design.vias[name]
        elif name in self.lef_vias:
            shapes = self.lef_vias[name]
        else:
            self.fail(line, f"via {name} is defined neither in the DEF nor in the LEFs")
        rects = [rect for layer, rect in shapes if layer == self.layer]
        self.via_cache[name] = rects
        return rects

    def read(self):
        path = require(self.path, "DEF")
        section = None
        statement, start = [], 0
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    tokens = TOKEN.findall(stripped)
                    head = tokens[0]
                    if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
                        section = head
                        continue
                    if head in ("REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS",
                                "STYLES", "SLOTS", "PINPROPERTIES"):
                        section = "skip:" + head
                        continue
                    self.header(tokens, line_number)
                    continue
                if stripped.startswith("END "):
                    name = stripped.split()[1]
                    if section.endswith(name):
                        if statement:
                            self.fail(line_number, f"statement from line {start} in {name} has no closing ';'")
                        section = None
                        continue
                if section.startswith("skip:"):
                    continue
                tokens = TOKEN.findall(stripped)
                if not statement:
                    if tokens[0] != "-":
                        self.fail(line_number, f"unparsed line in {section}: {stripped[:80]}")
                    start = line_number
                statement.extend(tokens)
                if tokens[-1] == ";":
                    try:
                        self.statement(section, statement, start)
                    except (IndexError, ValueError):
                        self.fail(start, f"unparsed statement in {section}: {' '.join(statement)[:80]}")
                    statement = []
        if not self.design.end:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        return self.design

    def header(self, tokens, line):
        head = tokens[0]
        if head == "UNITS":
            self.design.units = integer(tokens[3], f"{self.path}:{line}")
        elif head == "DIEAREA":
            values = [integer(t, f"{self.path}:{line}") for t in tokens if t not in ("DIEAREA", "(", ")", ";")]
            if len(values) != 4:
                self.fail(line, "DIEAREA is not a rectangle")
            self.design.die = (min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3]))
        elif head == "TRACKS":
            if "LAYER" not in tokens or tokens[3] != "DO" or tokens[5] != "STEP":
                self.fail(line, "unparsed TRACKS line")
            where = f"{self.path}:{line}"
            axis, first = tokens[1], integer(tokens[2], where)
            count, step = integer(tokens[4], where), integer(tokens[6], where)
            for name in tokens[tokens.index("LAYER") + 1:-1]:
                self.design.tracks[axis].setdefault(name, set()).update(range(first, first + count * step, step))
        elif head == "GCELLGRID":
            if len(tokens) < 7 or tokens[3] != "DO" or tokens[5] != "STEP":
                self.fail(line, "unparsed GCELLGRID line")
            where = f"{self.path}:{line}"
            axis, first = tokens[1], integer(tokens[2], where)
            count, step = integer(tokens[4], where), integer(tokens[6], where)
            self.design.gcells[axis].extend(range(first, first + count * step, step))
        elif head == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
            self.design.end = True
        elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TECHNOLOGY", "HISTORY"):
            pass
        else:
            self.fail(line, f"unparsed line: {' '.join(tokens)[:80]}")

    def statement(self, section, tokens, line):
        if section == "COMPONENTS":
            self.component(tokens, line)
        elif section == "PINS":
            self.pin(tokens, line)
        elif section == "VIAS":
            self.via(tokens, line)
        elif section == "NONDEFAULTRULES":
            self.rule(tokens, line)
        elif section in ("NETS", "SPECIALNETS"):
            self.net(tokens, line, section == "SPECIALNETS")

    def component(self, tokens, line):
        if len(tokens) < 3:
            self.fail(line, "unparsed component")
        name, master = tokens[1], tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x = integer(tokens[index + 2], f"{self.path}:{line}")
                y = integer(tokens[index + 3], f"{self.path}:{line}")
                orient = tokens[index + 5]
                if orient not in ORIENTS:
                    self.fail(line, f"unknown orientation {orient} of {name}")
                self.design.components.append((name, master, x, y, orient))
                return

    def pin(self, tokens, line):
        use = "SIGNAL"
        ports, shapes, place = [], [], None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "USE":
                    use = tokens[index + 2]
                elif key == "PORT":
                    if shapes or place:
                        ports.append((shapes, place))
                    shapes, place = [], None
                elif key == "LAYER":
                    layer = tokens[index + 2]
                    rest = index + 3
                    while tokens[rest] != "(":
                        rest += 2
                    values = [integer(tokens[k], f"{self.path}:{line}") for k in (rest + 1, rest + 2, rest + 5, rest + 6)]
                    shapes.append((layer, tuple(values)))
                elif key == "POLYGON" and tokens[index + 2] == self.layer:
                    self.fail(line, f"polygon pin on {self.layer} is not read")
                elif key in ("PLACED", "FIXED", "COVER"):
                    place = (integer(tokens[index + 3], f"{self.path}:{line}"),
                             integer(tokens[index + 4], f"{self.path}:{line}"), tokens[index + 6])
            index += 1
        ports.append((shapes, place))
        category = "supply" if use in ("POWER", "GROUND") else "signal"
        for shapes, place in ports:
            for layer, rect in shapes:
                if layer != self.layer:
                    continue
                if place is None:
                    self.fail(line, f"pin {tokens[1]} has a shape on {self.layer} but no placement")
                x0, y0, x1, y1 = orient_rect(place[2], rect)
                self.design.shapes[category].append((x0 + place[0], y0 + place[1], x1 + place[0], y1 + place[1],
                                                     None))
                self.design.counts["pin_shapes"] += 1

    def via(self, tokens, line):
        name = tokens[1]
        where = f"{self.path}:{line}"
        shapes = []
        params = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                rest = index + 3
                if tokens[rest] == "+" and tokens[rest + 1] == "MASK":
                    rest += 3
                values = [integer(tokens[k], where) for k in (rest + 1, rest + 2, rest + 5, rest + 6)]
                shapes.append((layer, tuple(values)))
                index = rest + 8
                continue
            if key == "POLYGON":
                layer = tokens[index + 2]
                coords = []
                rest = index + 3
                while rest < len(tokens) and tokens[rest] not in ("+", ";"):
                    if tokens[rest] not in ("(", ")"):
                        coords.append(integer(tokens[rest], where))
                    rest += 1
                xs, ys = coords[0::2], coords[1::2]
                if layer == self.layer:
                    self.fail(line, f"via {name} has a polygon on {self.layer}, which is not read")
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = rest
                continue
            values = []
            rest = index + 2
            while rest < len(tokens) and tokens[rest] not in ("+", ";"):
                values.append(tokens[rest])
                rest += 1
            params[key] = values
            index = rest
        if "VIARULE" in params:
            shapes.extend(self.generated_via(name, params, where))
        self.design.vias[name] = shapes

    def generated_via(self, name, params, where):
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in params:
                raise InputError(f"{where}: via {name} has VIARULE without {key}")
        if "PATTERN" in params:
            raise InputError(f"{where}: via {name} has a cut PATTERN, which is not read")
        cut_x, cut_y = (integer(t, where) for t in params["CUTSIZE"])
        bottom, _, top = params["LAYERS"]
        space_x, space_y = (integer(t, where) for t in params["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (integer(t, where) for t in params["ENCLOSURE"])
        rows, cols = (integer(t, where) for t in params.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (integer(t, where) for t in params.get("ORIGIN", ["0", "0"]))
        offsets = [integer(t, where) for t in params.get("OFFSET", ["0", "0", "0", "0"])]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                      (top, top_x, top_y, offsets[2], offsets[3])):
            cx, cy = origin_x + ox, origin_y + oy
            shapes.append((layer, (cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex,
                                   cy + height / 2 + ey)))
        return shapes

    def rule(self, tokens, line):
        name = tokens[1]
        rules = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index > 0 and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                entry = {}
                rest = index + 2
                while rest < len(tokens) and tokens[rest] not in ("+", ";"):
                    if tokens[rest] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        entry[tokens[rest]] = integer(tokens[rest + 1], f"{self.path}:{line}")
                        rest += 2
                    else:
                        self.fail(line, f"unparsed rule item {tokens[rest]} in {name}")
                rules[layer] = entry
        self.design.rules[name] = rules

    def net(self, tokens, line, special):
        where = f"{self.path}:{line}"
        name = tokens[1]
        index = 2
        # connections
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(" or ")" not in tokens[index:index + 6]:
                self.fail(line, f"net {name}: unparsed token '{tokens[index]}'")
            index = tokens.index(")", index) + 1
        use, rule = "SIGNAL", None
        segments = []
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                break
            if token != "+":
                self.fail(line, f"net {name}: unparsed token '{token}'")
            key = tokens[index + 1]
            if key in ROUTE_KEYWORDS:
                index = self.route(tokens, index + 2, segments, special, name, line)
                continue
            if key == "USE":
                use = tokens[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
                index += 3
            elif key == "RECT":
                layer = tokens[index + 2]
                rest = index + 3
                if tokens[rest] == "+" and tokens[rest + 1] == "MASK":
                    rest += 3
                values = [integer(tokens[k], where) for k in (rest + 1, rest + 2, rest + 5, rest + 6)]
                if layer == self.layer:
                    segments.append(("rect", tuple(values), None, True))
                index = rest + 8
            elif key == "POLYGON":
                if tokens[index + 2] == self.layer:
                    self.fail(line, f"net {name}: polygon on {self.layer} is not read")
                rest = index + 3
                while tokens[rest] not in ("+", ";"):
                    rest += 1
                index = rest
            elif key == "PROPERTY":
                index += 4
            else:
                self.fail(line, f"net {name}: unparsed attribute + {key}")
        if index >= len(tokens) or tokens[index] != ";":
            self.fail(line, f"net {name}: statement ends without ';'")
        category = "supply" if use in ("POWER", "GROUND") else "signal"
        self.add_segments(category, segments, rule, name, line, special)
        self.design.counts["special_nets" if special else "nets"] += 1

    def point(self, tokens, index, last, where):
        # ( x y [ext] ) with * for a repeated value
        if tokens[index] != "(":
            raise InputError(f"{where}: expected '(' and read '{tokens[index]}'")
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
            if len(values) > 3:
                raise InputError(f"{where}: point with more than three values")
        if len(values) < 2:
            raise InputError(f"{where}: point with fewer than two values")
        x = last[0] if values[0] == "*" and last else integer(values[0], where)
        y = last[1] if values[1] == "*" and last else integer(values[1], where)
        ext = integer(values[2], where) if len(values) == 3 else None
        return index + 1, (x, y), ext

    def route(self, tokens, index, segments, special, name, line):
        where = f"{self.path}: net {name} in the statement from line {line}"
        layer, width, taper = None, None, False
        last, last_ext = None, None
        first_on_path = True
        expect_layer = True
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                return index
            if expect_layer:
                layer = token
                index += 1
                taper, width = False, None
                if special:
                    width = integer(tokens[index], where)
                    index += 1
                last, last_ext, first_on_path = None, None, True
                expect_layer = False
                continue
            if token == "+":
                key = tokens[index + 1]
                if special and key == "SHAPE":
                    index += 3
                    continue
                if key == "MASK":
                    index += 3
                    continue
                if key == "STYLE":
                    raise InputError(f"{where}: wire STYLE is not read")
                return index
            if token == "NEW":
                expect_layer = True
                index += 1
                continue
            if token == "TAPER":
                taper = True
                index += 1
                continue
            if token == "TAPERRULE":
                taper = tokens[index + 1]
                index += 2
                continue
            if token == "MASK":
                index += 2
                continue
            if token == "(":
                index, point, ext = self.point(tokens, index, last, where)
                if not first_on_path and layer == self.layer:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise InputError(f"{where}: diagonal wire on {layer} is not read")
                    segments.append(("wire", (last, point, last_ext, ext), width, taper))
                last, last_ext = point, ext
                first_on_path = False
                continue
            if token == "RECT":
                values = []
                rest = index + 1
                while len(values) < 4:
                    if tokens[rest] not in ("(", ")"):
                        values.append(integer(tokens[rest], where))
                    rest += 1
                if tokens[rest] == ")":
                    rest += 1
                if layer == self.layer:
                    segments.append(("rect", (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                              last[1] + values[3]), None, True))
                index = rest
                continue
            if token == "VIRTUAL":
                index, last, last_ext = self.point(tokens, index + 1, last, where)
                continue
            if token in ("DO", "BY", "STEP"):
                raise InputError(f"{where}: via arrays (DO/BY/STEP) are not read")
            # a via at the last point, with an optional orientation
            if last is None:
                raise InputError(f"{where}: unparsed token '{token}'")
            rects = self.via_rects(token, line)
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if index + 6 < len(tokens) and tokens[index] == "DO":
                raise InputError(f"{where}: via arrays (DO/BY/STEP) are not read")
            for rect in rects:
                x0, y0, x1, y1 = orient_rect(orient, rect)
                segments.append(("via", (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1), None, True))
        raise InputError(f"{where}: route ends without ';'")

    def add_segments(self, category, segments, rule, name, line, special):
        default = self.layers[self.layer]
        rule_entry = self.design.rules.get(rule, {}).get(self.layer, {}) if rule else {}
        if rule and rule not in self.design.rules:
            self.fail(line, f"net {name} uses the undefined rule {rule}")
        for kind, shape, width, taper in segments:
            if kind == "wire":
                (a, b, ext_a, ext_b) = shape
                if width is None:
                    width = default.width if taper else rule_entry.get("WIDTH", default.width)
                half = width / 2
                ext_a = half if ext_a is None else ext_a
                ext_b = half if ext_b is None else ext_b
                if a[0] == b[0]:
                    low, high = (a, ext_a), (b, ext_b)
                    if a[1] > b[1]:
                        low, high = high, low
                    rect = (a[0] - half, low[0][1] - low[1], a[0] + half, high[0][1] + high[1])
                else:
                    low, high = (a, ext_a), (b, ext_b)
                    if a[0] > b[0]:
                        low, high = high, low
                    rect = (low[0][0] - low[1], a[1] - half, high[0][0] + high[1], a[1] + half)
                if category == "signal":
                    self.design.counts["special_signal_wires" if special else "net_signal_wires"] += 1
                else:
                    self.design.counts["supply_wires"] += 1
            else:
                rect = shape
                self.design.counts[f"{category}_{kind}s"] += 1
            spacing = None if taper or special else rule_entry.get("SPACING")
            self.design.shapes[category].append((*rect, spacing))


# track raster

class Raster:
    def __init__(self, design, layer, bin_size):
        self.layer = layer
        self.vertical = layer.direction == "VERTICAL"
        if layer.direction not in ("VERTICAL", "HORIZONTAL"):
            raise InputError(f"layer {layer.name} has no routing direction in the LEF")
        axis = "X" if self.vertical else "Y"
        if layer.name not in design.tracks[axis]:
            raise InputError(f"the DEF has no {axis} tracks on {layer.name}, so the layer is not in this design")
        die = design.die
        self.across_lo, self.across_hi = (die[0], die[2]) if self.vertical else (die[1], die[3])
        self.along_lo, self.along_hi = (die[1], die[3]) if self.vertical else (die[0], die[2])
        tracks = np.array(sorted(design.tracks[axis][layer.name]), dtype=np.int64)
        self.tracks = tracks[(tracks >= self.across_lo) & (tracks <= self.across_hi)]
        self.bin = bin_size
        self.bins = int(math.ceil((self.along_hi - self.along_lo) / bin_size))
        self.bin_centre = self.along_lo + (np.arange(self.bins) + 0.5) * bin_size
        self.maps = {category: np.zeros((len(self.tracks), self.bins), dtype=bool) for category in CATEGORIES}

    def across_along(self, rect):
        x0, y0, x1, y1 = rect
        return (x0, x1, y0, y1) if self.vertical else (y0, y1, x0, x1)

    def mark(self, category, rect, spacing=None):
        a0, a1, b0, b1 = self.across_along(rect)
        width = a1 - a0
        rule = self.layer.spacing_for(width)
        if spacing is not None:
            rule = max(rule, spacing)
        # a track is taken when a minimum-width wire on it would come closer than the spacing
        reach = rule + self.layer.width / 2
        low = np.searchsorted(self.tracks, a0 - reach, side="right")
        high = np.searchsorted(self.tracks, a1 + reach, side="left")
        # bins whose centre lies on the shape
        first = max(int(math.ceil((b0 - self.along_lo) / self.bin - 0.5)), 0)
        last = min(int(math.ceil((b1 - self.along_lo) / self.bin - 0.5)), self.bins)
        if high > low and last > first:
            self.maps[category][low:high, first:last] = True


def outlines(design, macros, tile_master, sram_master):
    found = {}
    for name, master, x, y, orient in design.components:
        if master not in (tile_master, sram_master):
            continue
        if master not in macros or macros[master]["size"] is None:
            raise InputError(f"no SIZE for {master} in the LEFs given")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.setdefault(master, []).append((name, (x, y, x + width, y + height)))
    for master in (tile_master, sram_master):
        if master not in found:
            raise InputError(f"the DEF has no instance of {master}")
    return found[tile_master], found[sram_master]


def class_rects(tiles, srams):
    rects = {name: [] for name in CLASSES}
    rects["tile"] = [rect for _, rect in tiles]
    rects["sram"] = [rect for _, rect in srams]
    for name, (_, y0, x1, y1) in srams:
        east = [rect for _, rect in tiles if rect[0] >= x1 - 1 and rect[1] < y1 and rect[3] > y0]
        if not east:
            raise InputError(f"SRAM {name} has no tile east of it, so its fetch strip is not defined")
        tile = min(east, key=lambda rect: rect[0])
        rects["fetch"].append((x1, y0, tile[0], y1))
    rows = sorted({(rect[1], rect[3]) for _, rect in tiles})
    left = min(rect[0] for _, rect in tiles + srams)
    right = max(rect[2] for _, rect in tiles + srams)
    for (_, low_top), (high_bottom, _) in zip(rows, rows[1:]):
        if high_bottom > low_top:
            rects["channel"].append((left, low_top, right, high_bottom))
    return rects


def label_cells(raster, rects):
    label = np.full((len(raster.tracks), raster.bins), CLASSES.index("outer"), dtype=np.uint8)
    for name in ["channel", "fetch", "sram", "tile"]:
        for rect in rects[name]:
            a0, a1, b0, b1 = raster.across_along(rect)
            low = np.searchsorted(raster.tracks, a0, side="left")
            high = np.searchsorted(raster.tracks, a1, side="left")
            first = np.searchsorted(raster.bin_centre, b0, side="left")
            last = np.searchsorted(raster.bin_centre, b1, side="left")
            label[low:high, first:last] = CLASSES.index(name)
    return label


def region_counts(raster, label, size):
    across_edges = np.arange(raster.across_lo, raster.across_hi + size, size)
    along_edges = np.arange(raster.along_lo, raster.along_hi + size, size)
    across_edges[-1] = min(across_edges[-1], raster.across_hi)
    along_edges[-1] = min(along_edges[-1], raster.along_hi)
    n_across, n_along = len(across_edges) - 1, len(along_edges) - 1
    track_start = np.searchsorted(raster.tracks, across_edges, side="left")
    bin_start = np.searchsorted(raster.bin_centre, along_edges, side="left")
    names = CATEGORIES + ["total"]
    cells = np.zeros((n_across, n_along, len(CLASSES)), dtype=np.int64)
    used = {name: np.zeros((n_across, n_along, len(CLASSES)), dtype=np.int64) for name in names}
    for j in range(n_along):
        b0, b1 = bin_start[j], bin_start[j + 1]
        lab = label[:, b0:b1]
        parts = {category: raster.maps[category][:, b0:b1] for category in CATEGORIES}
        parts["total"] = parts["supply"] | parts["signal"] | parts["macro"]
        for k in range(len(CLASSES)):
            mask = lab == k
            per_track = mask.sum(axis=1)
            cells[:, j, k] = np.add.reduceat(np.append(per_track, 0), track_start[:-1])[:n_across] \
                if len(per_track) else 0
            for name in names:
                counts = (mask & parts[name]).sum(axis=1)
                used[name][:, j, k] = np.add.reduceat(np.append(counts, 0), track_start[:-1])[:n_across]
    # reduceat gives the element itself for an empty range
    empty = track_start[:-1] == track_start[1:]
    cells[empty] = 0
    for name in names:
        used[name][empty] = 0
    return across_edges, along_edges, cells, used


def share(used, cells):
    with np.errstate(invalid="ignore", divide="ignore"):
        return np.where(cells > 0, used / np.maximum(cells, 1), np.nan)


def class_table(cells, used, piece):
    region_cells = cells.sum(axis=2)
    full = np.max(region_cells)
    rows = []
    for k, name in enumerate(CLASSES):
        keep = cells[:, :, k] >= piece * full
        count = int(keep.sum())
        row = {"class": name, "regions": count}
        if count == 0:
            rows.append(row)
            continue
        total = used["total"][:, :, k][keep] / cells[:, :, k][keep]
        for category in CATEGORIES:
            row[f"{category}_mean"] = float(np.mean(used[category][:, :, k][keep] / cells[:, :, k][keep]))
        row["total_mean"] = float(np.mean(total))
        row["total_p99"] = float(np.percentile(total, 99))
        row["total_max"] = float(np.max(total))
        row["over_80"] = int((total > 0.8).sum())
        row["over_90"] = int((total > 0.9).sum())
        rows.append(row)
    return rows


def write_table(path, rows, columns):
    lines = ["\t".join(columns)]
    for row in rows:
        values = []
        for column in columns:
            value = row.get(column, "")
            values.append(f"{value:.4f}" if isinstance(value, float) else str(value))
        lines.append("\t".join(values))
    path.write_text("\n".join(lines) + "\n")


def draw_outlines(axis, rects, scale):
    from matplotlib.patches import Rectangle
    styles = {"tile": ("black", "-"), "sram": ("blue", "-"), "fetch": ("dimgray", ":"), "channel": ("dimgray", ":")}
    for name, (colour, style) in styles.items():
        for x0, y0, x1, y1 in rects[name]:
            axis.add_patch(Rectangle((x0 / scale, y0 / scale), (x1 - x0) / scale, (y1 - y0) / scale,
                                     fill=False, edgecolor=colour, linestyle=style, linewidth=0.8))


def plot_usage(path, raster, across_edges, along_edges, maps, rects, scale, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    panels = [("supply straps", maps["supply"]), ("signal wires", maps["signal"]), ("all shapes", maps["total"])]
    figure, axes = plt.subplots(len(panels), 1, figsize=(11, 4.2 * len(panels)), constrained_layout=True)
    for axis, (name, values) in zip(axes, panels):
        x_edges, y_edges = (across_edges, along_edges) if raster.vertical else (along_edges, across_edges)
        image = values.T if raster.vertical else values
        mesh = axis.pcolormesh(x_edges / scale, y_edges / scale, image, vmin=0, vmax=1, cmap="viridis",
                               shading="flat")
        draw_outlines(axis, rects, scale)
        axis.set_aspect("equal")
        axis.set_title(f"{raster.layer.name} tracks taken by {name}")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(mesh, ax=axis, label="share of tracks", shrink=0.9)
    figure.suptitle(title, fontsize=9)
    figure.savefig(path, dpi=110)
    plt.close(figure)


# global route guides

def read_guides(path, layer, x_edges, y_edges):
    path = require(path, "route guide file")
    demand = np.zeros((len(x_edges) - 1, len(y_edges) - 1), dtype=np.int32)
    nets = boxes = 0
    name, cells, inside = None, set(), False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if not inside:
                if parts == ["("]:
                    if name is None:
                        raise InputError(f"{path}:{line_number}: '(' without a net name")
                    inside = True
                    cells = set()
                elif len(parts) == 1:
                    name = parts[0]
                else:
                    raise InputError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
                continue
            if parts == [")"]:
                for ix, iy in cells:
                    demand[ix, iy] += 1
                nets += 1 if cells else 0
                inside, name = False, None
                continue
            if len(parts) != 5:
                raise InputError(f"{path}:{line_number}: unparsed guide: {line.strip()[:80]}")
            if parts[4] != layer:
                continue
            x0, y0, x1, y1 = (integer(t, f"{path}:{line_number}") for t in parts[:4])
            i0 = np.searchsorted(x_edges, x0 + 1, side="right") - 1
            i1 = np.searchsorted(x_edges, x1 - 1, side="right") - 1
            j0 = np.searchsorted(y_edges, y0 + 1, side="right") - 1
            j1 = np.searchsorted(y_edges, y1 - 1, side="right") - 1
            for ix in range(max(i0, 0), min(i1, len(x_edges) - 2) + 1):
                for iy in range(max(j0, 0), min(j1, len(y_edges) - 2) + 1):
                    cells.add((ix, iy))
            boxes += 1
    if inside or name is not None:
        raise InputError(f"{path}: net {name} has no closing ')', the file is cut short")
    if boxes == 0:
        raise InputError(f"{path}: no guides on {layer}")
    return demand, nets, boxes


def gcell_edges(design, axis, low, high):
    lines = sorted(set(design.gcells[axis]))
    if not lines:
        raise InputError(f"the DEF has no GCELLGRID {axis}, so the guides cannot be placed on gcells")
    edges = [v for v in lines if low <= v < high]
    if not edges or edges[0] > low:
        edges.insert(0, low)
    edges.append(high)
    return np.array(edges, dtype=np.int64)


def gcell_capacity(raster, x_edges, y_edges, adjustment):
    blocked = raster.maps["supply"] | raster.maps["macro"]
    across_edges, along_edges = (x_edges, y_edges) if raster.vertical else (y_edges, x_edges)
    bin_start = np.searchsorted(raster.bin_centre, along_edges, side="left")
    track_start = np.searchsorted(raster.tracks, across_edges, side="left")
    free_by_bins = np.zeros((len(raster.tracks), len(along_edges) - 1))
    for j in range(len(along_edges) - 1):
        b0, b1 = bin_start[j], bin_start[j + 1]
        if b1 > b0:
            free_by_bins[:, j] = 1.0 - blocked[:, b0:b1].mean(axis=1)
    cumulative = np.vstack([np.zeros((1, free_by_bins.shape[1])), np.cumsum(free_by_bins, axis=0)])
    capacity = cumulative[track_start[1:]] - cumulative[track_start[:-1]]
    capacity *= 1.0 - adjustment
    return capacity if raster.vertical else capacity.T


def gcell_labels(x_edges, y_edges, rects):
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2
    label = np.full((len(centre_x), len(centre_y)), CLASSES.index("outer"), dtype=np.uint8)
    for name in ["channel", "fetch", "sram", "tile"]:
        for x0, y0, x1, y1 in rects[name]:
            ix = (centre_x >= x0) & (centre_x < x1)
            iy = (centre_y >= y0) & (centre_y < y1)
            label[np.ix_(ix, iy)] = CLASSES.index(name)
    return label


def guide_table(demand, capacity, label):
    rows = []
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = demand / capacity
    for k, name in enumerate(CLASSES):
        mine = label == k
        usable = mine & (capacity >= 0.5)
        closed = mine & (capacity < 0.5)
        row = {"class": name, "gcells": int(mine.sum()), "closed_gcells": int(closed.sum()),
               "closed_with_demand": int((closed & (demand > 0)).sum())}
        if usable.any():
            values = ratio[usable]
            row["capacity_mean"] = float(capacity[usable].mean())
            row["demand_mean"] = float(demand[usable].mean())
            row["ratio_mean"] = float(values.mean())
            row["ratio_p99"] = float(np.percentile(values, 99))
            row["ratio_max"] = float(values.max())
            row["over_80"] = int((values > 0.8).sum())
            row["over_90"] = int((values > 0.9).sum())
            row["over_100"] = int((values > 1.0).sum())
        rows.append(row)
    return rows, ratio


def guide_regions(demand, capacity, glabel, x_edges, y_edges, size):
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2
    region_x = np.arange(x_edges[0], x_edges[-1] + size, size)
    region_y = np.arange(y_edges[0], y_edges[-1] + size, size)
    region_x[-1] = min(region_x[-1], x_edges[-1])
    region_y[-1] = min(region_y[-1], y_edges[-1])
    ix = np.searchsorted(region_x, centre_x, side="right") - 1
    iy = np.searchsorted(region_y, centre_y, side="right") - 1
    shape = (len(region_x) - 1, len(region_y) - 1, len(CLASSES))
    sums = {name: np.zeros(shape) for name in ("demand", "capacity", "gcells")}
    index = (ix[:, None].repeat(len(iy), 1), iy[None, :].repeat(len(ix), 0), glabel)
    np.add.at(sums["demand"], index, demand)
    np.add.at(sums["capacity"], index, capacity)
    np.add.at(sums["gcells"], index, 1)
    return region_x, region_y, sums


def guide_region_table(sums, piece):
    full = sums["gcells"].sum(axis=2).max()
    rows = []
    for k, name in enumerate(CLASSES):
        keep = (sums["gcells"][:, :, k] >= piece * full) & (sums["capacity"][:, :, k] > 0)
        row = {"class": name, "regions": int(keep.sum())}
        if keep.any():
            ratio = sums["demand"][:, :, k][keep] / sums["capacity"][:, :, k][keep]
            row.update({"ratio_mean": float(ratio.mean()), "ratio_p99": float(np.percentile(ratio, 99)),
                        "ratio_max": float(ratio.max()), "over_80": int((ratio > 0.8).sum()),
                        "over_90": int((ratio > 0.9).sum()), "over_100": int((ratio > 1.0).sum())})
        rows.append(row)
    return rows


def plot_guides(path, x_edges, y_edges, ratio, capacity, demand, regions, rects, scale, layer, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    region_x, region_y, sums = regions
    with np.errstate(invalid="ignore", divide="ignore"):
        region_ratio = sums["demand"].sum(axis=2) / sums["capacity"].sum(axis=2)
    # gcells without free tracks show dark when a net still crosses them
    shown = np.where(capacity >= 0.5, ratio, np.where(demand > 0, 2.0, np.nan))
    cmap = plt.get_cmap("magma_r").copy()
    cmap.set_bad("lightgray")
    panels = [(x_edges, y_edges, shown, "per gcell (gray: no free track and no net)"),
              (region_x, region_y, region_ratio, f"per {(region_x[1] - region_x[0]) / scale:g} um region")]
    figure, axes = plt.subplots(2, 1, figsize=(11, 9), constrained_layout=True)
    for axis, (xs, ys, values, name) in zip(axes, panels):
        mesh = axis.pcolormesh(xs / scale, ys / scale, np.ma.masked_invalid(values.T), vmin=0, vmax=1.5,
                               cmap=cmap, shading="flat")
        draw_outlines(axis, rects, scale)
        axis.set_aspect("equal")
        axis.set_title(f"{layer} global-route demand over capacity, {name}")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(mesh, ax=axis, label="nets / free tracks", shrink=0.9)
    figure.suptitle(title, fontsize=9)
    figure.savefig(path, dpi=120)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Track use of one routing layer of a routed DEF, by region "
                                     "and by area class.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the macro LEFs (repeat)")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--region", type=float, default=5.0, help="region side in um")
    parser.add_argument("--bin", type=float, default=0.016, help="raster step along the tracks in um")
    parser.add_argument("--piece", type=float, default=0.5,
                        help="least share of a region a class must cover to count in its table")
    parser.add_argument("--tile-master", default="nx_tile")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    parser.add_argument("--guide", help="global route guides of the same design")
    parser.add_argument("--adjustment", type=float, default=0.25,
                        help="capacity reduction the global router applied to the layer")
    parser.add_argument("--label", default="", help="run name printed on the figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layer_name = args.layer

    # units, technology and macros
    scale = None
    with open(require(args.def_path, "DEF")) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = integer(line.split()[3], args.def_path)
                break
            if line.startswith(("COMPONENTS", "NETS")):
                break
    if scale is None:
        raise InputError(f"{args.def_path}: no UNITS line ahead of the components")
    layers, lef_vias, macros = read_lefs(args.lef, scale)
    if layer_name not in layers or layers[layer_name].kind != "ROUTING":
        raise InputError(f"{layer_name} is not a routing layer of the LEFs given")
    layer = layers[layer_name]
    if layer.width is None or layer.pitch is None:
        raise InputError(f"{layer_name} has no WIDTH or PITCH in the LEFs given")

    # design
    design = DefReader(args.def_path, layer_name, lef_vias, layers).read()
    parse_seconds = time.time() - started
    if design.die is None:
        raise InputError(f"{args.def_path}: no DIEAREA")
    if design.units != scale:
        raise InputError(f"{args.def_path}: UNITS read as {design.units}, not {scale}")
    if design.counts["net_signal_wires"] == 0:
        raise InputError(f"{args.def_path}: no routed signal wires on {layer_name} in NETS")

    raster = Raster(design, layer, int(round(args.bin * scale)))
    for category in ("supply", "signal"):
        for x0, y0, x1, y1, spacing in design.shapes[category]:
            raster.mark(category, (x0, y0, x1, y1), spacing)

    # macro shapes on the layer
    tiles, srams = outlines(design, macros, args.tile_master, args.sram_master)
    macro_shapes = 0
    for name, master, x, y, orient in design.components:
        if master not in macros:
            continue
        width, height = macros[master]["size"] or (0, 0)
        for shape_layer, rect in macros[master]["rects"]:
            if shape_layer != layer_name:
                continue
            if rect is None:
                raise InputError(f"{master} has a polygon on {layer_name}, which is not read")
            x0, y0, x1, y1 = orient_rect(orient, rect)
            # shift the rotated outline back to the placement corner
            ox0, oy0, _, _ = orient_rect(orient, (0, 0, width, height))
            raster.mark("macro", (x + x0 - ox0, y + y0 - oy0, x + x1 - ox0, y + y1 - oy0))
            macro_shapes += 1

    rects = class_rects(tiles, srams)
    label = label_cells(raster, rects)
    region = int(round(args.region * scale))
    across_edges, along_edges, cells, used = region_counts(raster, label, region)
    region_cells = cells.sum(axis=2)
    maps = {name: share(used[name].sum(axis=2), region_cells) for name in used}
    run = args.label or Path(args.def_path).name
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(args.def_path).stat().st_mtime))
    title = f"{run}: {args.def_path} (written {written})"

    # regions
    lines = ["x0\ty0\tx1\ty1\tclass\tsupply\tsignal\tmacro\ttotal"]
    for i in range(len(across_edges) - 1):
        for j in range(len(along_edges) - 1):
            if region_cells[i, j] == 0:
                continue
            a0, a1, b0, b1 = across_edges[i], across_edges[i + 1], along_edges[j], along_edges[j + 1]
            x0, y0, x1, y1 = (a0, b0, a1, b1) if raster.vertical else (b0, a0, b1, a1)
            main_class = CLASSES[int(np.argmax(cells[i, j]))]
            lines.append(f"{x0 / scale:.3f}\t{y0 / scale:.3f}\t{x1 / scale:.3f}\t{y1 / scale:.3f}\t{main_class}\t"
                         + "\t".join(f"{maps[name][i, j]:.4f}" for name in CATEGORIES + ["total"]))
    (out / f"{layer_name}_regions.tsv").write_text("\n".join(lines) + "\n")
    rows = class_table(cells, used, args.piece)
    columns = ["class", "regions", "supply_mean", "signal_mean", "macro_mean", "total_mean", "total_p99",
               "total_max", "over_80", "over_90"]
    write_table(out / f"{layer_name}_classes.tsv", rows, columns)
    plot_usage(out / f"{layer_name}_usage.png", raster, across_edges, along_edges, maps, rects, scale, title)

    summary = [f"run\t{run}", f"def\t{Path(args.def_path).resolve()}",
               f"def_modified\t{time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime(Path(args.def_path).stat().st_mtime))}",
               f"lefs\t{' '.join(str(Path(p).resolve()) for p in args.lef)}", f"layer\t{layer_name}",
               f"direction\t{layer.direction}", f"tracks\t{len(raster.tracks)}",
               f"region_um\t{args.region}", f"bin_um\t{args.bin}",
               f"tiles\t{len(tiles)}", f"srams\t{len(srams)}", f"macro_shapes_on_layer\t{macro_shapes}"]
    summary += [f"{key}\t{value}" for key, value in design.counts.items()]
    whole = {name: float(used[name].sum() / cells.sum()) for name in used}
    summary += [f"die_{name}_share\t{value:.4f}" for name, value in whole.items()]

    # global route view
    if args.guide:
        x_edges = gcell_edges(design, "X", design.die[0], design.die[2])
        y_edges = gcell_edges(design, "Y", design.die[1], design.die[3])
        demand, guide_nets, guide_boxes = read_guides(args.guide, layer_name, x_edges, y_edges)
        capacity = gcell_capacity(raster, x_edges, y_edges, args.adjustment)
        glabel = gcell_labels(x_edges, y_edges, rects)
        grows, ratio = guide_table(demand, capacity, glabel)
        columns = ["class", "gcells", "closed_gcells", "closed_with_demand", "capacity_mean", "demand_mean",
                   "ratio_mean", "ratio_p99", "ratio_max", "over_80", "over_90", "over_100"]
        write_table(out / f"{layer_name}_guide_classes.tsv", grows, columns)
        regions = guide_regions(demand, capacity, glabel, x_edges, y_edges, region)
        columns = ["class", "regions", "ratio_mean", "ratio_p99", "ratio_max", "over_80", "over_90", "over_100"]
        write_table(out / f"{layer_name}_guide_region_classes.tsv", guide_region_table(regions[2], args.piece),
                    columns)
        plot_guides(out / f"{layer_name}_guide.png", x_edges, y_edges, ratio, capacity, demand, regions, rects,
                    scale, layer_name, f"{run}: {args.guide}")
        summary += [f"guide\t{Path(args.guide).resolve()}", f"guide_nets_on_layer\t{guide_nets}",
                    f"guide_boxes_on_layer\t{guide_boxes}", f"gcells\t{demand.size}",
                    f"guide_adjustment\t{args.adjustment}",
                    f"guide_capacity_total\t{capacity.sum():.0f}", f"guide_demand_total\t{int(demand.sum())}"]

    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    summary += [f"parse_seconds\t{parse_seconds:.1f}", f"seconds\t{time.time() - started:.1f}",
                f"peak_mb\t{usage:.0f}"]
    (out / f"{layer_name}_summary.tsv").write_text("\n".join(summary) + "\n")

    print(f"{run} {layer_name}: {len(raster.tracks)} tracks, {design.counts['net_signal_wires']} signal wires, "
          f"die share supply {whole['supply']:.3f} signal {whole['signal']:.3f} total {whole['total']:.3f}")
    for row in rows:
        if row["regions"]:
            print(f"  {row['class']:8s} {row['regions']:5d} regions  mean {row['total_mean']:.3f}  "
                  f"p99 {row['total_p99']:.3f}  >80% {row['over_80']}  >90% {row['over_90']}")
    print(f"outputs in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL layer usage: {error}", file=sys.stderr)
        sys.exit(1)
