#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

from lef_view import Stream, ViewError, interior, outline, read_layer_map, read_lef


def rect_lines(region, dbu):
    lines = []
    for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            raise ViewError(f"opening leaves a shape that is no rectangle: {polygon}")
        box = polygon.bbox()
        lines.append("     RECT  " + " ".join(f"{value * dbu:.4f}".rstrip("0").rstrip(".")
                                              for value in (box.left, box.bottom, box.right, box.top)) + " ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-in", required=True)
    parser.add_argument("--lef-out", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()
    layers = [name for name in arguments.layers.split(",") if name]
    try:
        abstract = read_lef(arguments.lef_in)
        stream = Stream(arguments.gds, abstract.name, read_layer_map(arguments.layer_map))
        die = outline(abstract, stream)
        grow = round(arguments.margin / stream.dbu)
        inside = {name for name, box in interior(abstract, stream)}
        text = abstract.text
        if inside:
            match = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*$)", text, re.S | re.M)
            if not match:
                raise ViewError(f"{arguments.lef_in}: no OBS")
            groups = re.split(r"^(\s*LAYER\s+\S+\s*;\s*\n)", match.group(2), flags=re.M)
            body = [groups[0]]
            done = set()
            for header, rects in zip(groups[1::2], groups[2::2]):
                layer = header.split()[1]
                if layer in layers:
                    # Only the supply straps stay blocked, so that chip routes
                    # run along the gaps between them to every inner pin.
                    kept = stream.drawn(layer).sized(grow) & die
                    rects = "\n".join(rect_lines(kept.merged(), stream.dbu)) + "\n"
                    done.add(layer)
                body += [header, rects]
            missing = set(layers) - done
            if missing:
                raise ViewError(f"{arguments.lef_in}: no blockage on {', '.join(sorted(missing))}")
            text = text[:match.start(2)] + "".join(body) + text[match.end(2):]
        with open(arguments.lef_out, "w") as lef:
            lef.write(text)
    except ViewError as error:
        print(f"FAIL windows: {error}")
        sys.exit(1)
    if inside:
        print(f"windows: {', '.join(layers)} blocked only {arguments.margin:g} um around the straps, open over "
              f"{len(inside)} pins inside the outline ({', '.join(sorted(inside))})")
    else:
        print(f"windows: no pin inside the outline, {', '.join(layers)} stay blocked")


if __name__ == "__main__":
    main()
