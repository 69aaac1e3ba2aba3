import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from lef_view import Stream, interior, outline, read_layer_map, read_lef  # noqa: E402

# M8 and M9 of the blocked abstract are opened only MARGIN um around each pin
# inside the outline, with the straps kept blocked where a window meets them,
# as the abstract was made before the row and the column were opened.
lef_in, gds, layer_map, lef_out, margin = sys.argv[1:6]
abstract = read_lef(lef_in)
stream = Stream(gds, abstract.name, read_layer_map(layer_map))
die = db.Region(outline(abstract, stream))
grow = round(float(margin) / stream.dbu)
windows = db.Region()
for name, box in interior(abstract, stream):
    windows.insert(box.enlarged(grow, grow))
windows = windows.merged() & die
if windows.is_empty():
    sys.exit(f"{lef_in}: no pin inside the outline")


def rects(region):
    lines = []
    for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        lines.append("     RECT  " + " ".join(f"{value * stream.dbu:.4f}".rstrip("0").rstrip(".")
                                              for value in (box.left, box.bottom, box.right, box.top)) + " ;\n")
    return "".join(lines)


text = abstract.text
block = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$", text, re.S | re.M)
if block is None:
    sys.exit(f"{lef_in}: no OBS")
obstructions = block.group(0)
for layer in ("M8", "M9"):
    group = re.search(rf"^(\s*LAYER {layer}\s*;\s*\n)((?:\s*RECT[^;]*;\s*\n)+)", obstructions, re.M)
    if group is None:
        sys.exit(f"{lef_in}: no blockage on {layer}")
    kept = (die - windows) + (stream.drawn(layer) & windows)
    obstructions = obstructions[:group.start(2)] + rects(kept.merged()) + obstructions[group.end(2):]
open(lef_out, "w").write(text[:block.start()] + obstructions + text[block.end():])
size = windows.bbox()
print(f"M8 and M9 opened {float(margin):g} um around {len(interior(abstract, stream))} pins inside the outline "
      f"(windows within {size.left * stream.dbu:g} {size.bottom * stream.dbu:g} {size.right * stream.dbu:g} "
      f"{size.top * stream.dbu:g} um)")
