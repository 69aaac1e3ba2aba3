#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as db

from lef_view import SUPPLIES, Stream, ViewError, interior, outline, read_layer_map, read_lef


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, summary):
        if faults:
            self.failed += 1
            for fault in faults[:10]:
                print(f"FAIL {self.level} {name}: {fault}")
            if len(faults) > 10:
                print(f"FAIL {self.level} {name}: and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {self.level} {name}: {summary}")


# Signal pins are matched by the label inside each GDS pin shape. Supply pins
# have few labels, so their shapes are matched as a set by layer.
def check_pins(abstract, stream, report):
    shapes, labels = stream.pins()
    named = {}
    faults = []
    for metal, found in labels.items():
        for text, point in found:
            inside = [box for box in shapes.get(metal, []) if box.contains(point)]
            if not inside:
                faults.append(f"label {text} on {metal} at {point} lies on no pin shape")
            for box in inside:
                named.setdefault(text, set()).add((metal, box.to_s()))
    supplies = {name for name, pin in abstract.pins.items() if pin["use"] in SUPPLIES}
    signal_count = 0
    for name, pin in sorted(abstract.pins.items()):
        if name in supplies:
            continue
        signal_count += 1
        expected = {(layer, stream.box(rect).to_s()) for layer, rect in pin["rects"]}
        drawn = named.get(name, set())
        if not expected:
            faults.append(f"{name} has no shape in the LEF")
        elif not drawn:
            faults.append(f"{name} has no labelled pin shape in the GDS")
        elif expected != drawn:
            faults.append(f"{name}: LEF {sorted(expected)[:2]}, GDS {sorted(drawn)[:2]}")
    for name in sorted(set(named) - set(abstract.pins)):
        faults.append(f"{name} is a GDS pin missing from the LEF")
    claimed = {shape for name, found in named.items() if name not in supplies for shape in found}
    supply_lef = {(layer, stream.box(rect).to_s()) for name in supplies
                  for layer, rect in abstract.pins[name]["rects"]}
    supply_gds = {(metal, box.to_s()) for metal, boxes in shapes.items() for box in boxes} - claimed
    for layer, box in sorted(supply_lef - supply_gds)[:5]:
        faults.append(f"supply shape {box} on {layer} of the LEF is no GDS pin shape")
    for layer, box in sorted(supply_gds - supply_lef)[:5]:
        faults.append(f"GDS pin shape {box} on {layer} is in no LEF pin")
    for name in sorted(supplies):
        if name not in named:
            faults.append(f"supply {name} has no label in the GDS")
    report.item("pins", faults, f"{signal_count} signal pins and {len(supply_lef)} supply shapes "
                "match the GDS in layer and position")


def check_pin_order(abstract, stream, path, report):
    faults = []
    die = outline(abstract, stream)
    listed = set()
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        report.item("pin order", [f"{path}: {error.strerror}"], "")
        return
    columns = ["edge", "pin", "direction", "layer", "x_um", "y_um"]
    if not rows or list(rows[0].keys()) != columns:
        report.item("pin order", [f"{path}: columns are not {' '.join(columns)}"], "")
        return
    for row in rows:
        pin = abstract.pins.get(row["pin"])
        listed.add(row["pin"])
        if pin is None:
            faults.append(f"{row['pin']} is not in the LEF")
            continue
        centre = db.Point(round(float(row["x_um"]) / stream.dbu), round(float(row["y_um"]) / stream.dbu))
        boxes = [stream.box(rect) for layer, rect in pin["rects"] if layer == row["layer"]]
        match = [box for box in boxes if abs(box.center().x - centre.x) <= 2 and abs(box.center().y - centre.y) <= 2]
        if not match:
            faults.append(f"{row['pin']}: no {row['layer']} shape centred at ({row['x_um']}, {row['y_um']})")
            continue
        box = match[0]
        edge = ("north" if box.top >= die.top else "south" if box.bottom <= die.bottom else
                "east" if box.right >= die.right else "west" if box.left <= die.left else "inside")
        if edge != row["edge"]:
            faults.append(f"{row['pin']} is listed on {row['edge']}, its shape is on {edge}")
        if row["direction"] != pin["direction"]:
            faults.append(f"{row['pin']} is listed as {row['direction']}, the LEF has {pin['direction']}")
    missing = sorted(name for name, pin in abstract.pins.items() if pin["use"] not in SUPPLIES and name not in listed)
    for name in missing:
        faults.append(f"{name} is missing from the pin order")
    report.item("pin order", faults, f"{len(rows)} rows, every signal pin listed at its LEF shape")


def region_of(stream, rects, layer):
    region = db.Region()
    for name, rect in rects:
        if name == layer:
            region.insert(stream.box(rect))
    return region.merged()


def check_layers(abstract, stream, blocked, open_layers, windows, report):
    die = db.Region(outline(abstract, stream))
    inside = interior(abstract, stream)
    faults = []
    for layer in open_layers:
        if not region_of(stream, abstract.obstructions, layer).is_empty():
            faults.append(f"{layer} is blocked, and the top routes over the block on it")
    for layer in blocked:
        obstruction = region_of(stream, abstract.obstructions, layer)
        opening = die - obstruction
        if layer in windows:
            for name, box in inside:
                if not (obstruction & db.Region(box)).is_empty():
                    faults.append(f"{layer} is blocked over {name} at {box}")
            pins = region_of(stream, [rect for pin in abstract.pins.values() if pin["use"] in SUPPLIES
                                      for rect in pin["rects"]], layer)
            straps = stream.drawn(layer) & die
            uncovered = straps - obstruction - pins
            if not uncovered.is_empty():
                faults.append(f"{layer} supply shapes open at {uncovered.bbox()}")
            if inside:
                continue
        if not opening.is_empty():
            faults.append(f"{layer} is open at {opening.bbox()}, away from any pin inside the outline")
    names = sorted({name for name, box in inside})
    summary = (f"{', '.join(blocked)} blocked; " + (f"{', '.join(open_layers)} free for the top; " if open_layers else "")
               + f"{len(names)} pins inside the outline" + (f" ({', '.join(names)})" if names else "")
               + (f", each open on {', '.join(windows)} above" if names and windows else ""))
    report.item("blockages", faults, summary)


# width, spacing and direction of each routing layer of the kit
def read_routing_rules(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    rules = {}
    for layer in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = layer.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
        if spacing is None:
            # first entry of the table, for the narrowest wire at no parallel run
            spacing = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+\S+\s+(\S+)", body)
        if direction and width and spacing:
            rules[layer.group(1)] = (direction.group(1).lower(), float(width.group(1)), float(spacing.group(1)))
    if not rules:
        raise ViewError(f"{path}: no routing layer with direction, width and spacing")
    return rules


# stretches of the outline's span, along the layer's cross axis, that no
# blocked shape crosses, as (low, high) in database units
def free_bands(blocked, die, horizontal):
    low, high = (die.bottom, die.top) if horizontal else (die.left, die.right)
    spans = sorted((box.bottom, box.top) if horizontal else (box.left, box.right)
                   for box in (polygon.bbox() for polygon in
                               blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()))
    bands = []
    start = low
    for bottom, top in spans:
        if bottom > start:
            bands.append((start, min(bottom, high)))
        start = max(start, top)
    if start < high:
        bands.append((start, high))
    return bands


# Every pin inside the outline needs, on each window layer, an opening that
# holds its footprint and crosses the outline from edge to edge, so that a
# chip route along the row or the column of abutted clusters can reach it.
def check_openings(abstract, stream, windows, rules, report):
    die = outline(abstract, stream)
    inside = interior(abstract, stream)
    faults = []
    found = []
    for layer in windows:
        if layer not in rules:
            faults.append(f"{layer} has no width, spacing or direction in the technology LEF")
            continue
        direction, width, spacing = rules[layer]
        horizontal = direction == "horizontal"
        need = round((width + 2 * spacing) / stream.dbu)
        blocked = (region_of(stream, abstract.obstructions, layer)
                   + region_of(stream, [rect for pin in abstract.pins.values() for rect in pin["rects"]], layer))
        blocked = (blocked & db.Region(die)).merged()
        bands = free_bands(blocked, die, horizontal)
        kind, axis, ends = (("row", "y", "west edge to the east edge") if horizontal
                            else ("column", "x", "south edge to the north edge"))
        for name, box in inside:
            low, high = (box.bottom, box.top) if horizontal else (box.left, box.right)
            band = next(((start, end) for start, end in bands if start <= low and high <= end), None)
            span = f"{axis} = {low * stream.dbu:g} to {high * stream.dbu:g} um"
            if band is None:
                faults.append(f"{layer} has no open {kind} from the {ends} through {name} ({span})")
            elif band[1] - band[0] < need:
                faults.append(f"{layer} {kind} through {name} is {(band[1] - band[0]) * stream.dbu:g} um wide, "
                              f"under the {need * stream.dbu:g} um of a route")
            else:
                found.append((name, layer, kind, axis, band))
    for name in sorted({name for name, *rest in found}):
        print(f"band {name}: " + ", ".join(f"{layer} {kind} {axis} = {start * stream.dbu:g} to {end * stream.dbu:g} um"
                                           for pin, layer, kind, axis, (start, end) in found if pin == name))
    names = sorted({name for name, box in inside})
    kinds = " and ".join(f"{layer} {'row' if rules.get(layer, ('',))[0] == 'horizontal' else 'column'}"
                         for layer in windows)
    report.item("openings", faults, f"{len(names)} pins inside the outline, each in an open {kinds} "
                "from edge to edge, at least one route wide")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--pin-order")
    parser.add_argument("--blocked", default="")
    parser.add_argument("--open", default="")
    parser.add_argument("--windows", default="")
    parser.add_argument("--tech-lef")
    arguments = parser.parse_args()
    report = Report(arguments.level)
    try:
        metals = read_layer_map(arguments.layer_map)
        abstract = read_lef(arguments.lef)
        stream = Stream(arguments.gds, abstract.name, metals)
        check_pins(abstract, stream, report)
        if arguments.pin_order:
            check_pin_order(abstract, stream, arguments.pin_order, report)
        split = lambda text: [name for name in text.split(",") if name]
        windows = split(arguments.windows)
        check_layers(abstract, stream, split(arguments.blocked), split(arguments.open), windows, report)
        if windows and interior(abstract, stream):
            if not arguments.tech_lef:
                raise ViewError("--windows with pins inside the outline needs --tech-lef")
            check_openings(abstract, stream, windows, read_routing_rules(arguments.tech_lef), report)
    except ViewError as error:
        report.item("abstract", [str(error)], "")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
