import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from lef_view import read_layer_map  # noqa: E402

# One pin of the cluster is moved off the outline onto M7, in the LEF and in
# the GDS alike, as the broadcast ports will be. "free" puts it where no M8 or
# M9 strap is near, "strap" right under the M9 strap nearest the middle.
lef_in, gds_in, lef_out, gds_out, layer_map, pin, place = sys.argv[1:8]
metals = read_layer_map(layer_map)
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
die = top.bbox()
straps = db.Region()
for metal in ("M8", "M9"):
    layer = layout.find_layer(*metals[metal]["drawing"])
    if layer is not None:
        straps.insert(db.Region(top.begin_shapes_rec(layer)))
half_x, half_y = round(0.036 / layout.dbu), round(0.2 / layout.dbu)
centre = die.center()
if place == "strap":
    columns = db.Region(top.begin_shapes_rec(layout.find_layer(*metals["M9"]["drawing"])))
    nearest = min(columns.each(), key=lambda shape: abs(shape.bbox().center().x - centre.x))
    x, y = nearest.bbox().center().x, centre.y
else:
    clear = round(1.0 / layout.dbu)
    candidates = ((centre.x + dx, centre.y + dy) for dy in range(0, die.height() // 2, half_y)
                  for dx in range(0, die.width() // 2, half_x))
    x, y = next((x, y) for x, y in candidates
                if (straps & db.Region(db.Box(x - half_x, y - half_y, x + half_x, y + half_y).enlarged(clear, clear))).is_empty())
box = db.Box(x - half_x, y - half_y, x + half_x, y + half_y)

text = open(lef_in).read()
block = re.search(rf"^(\s*PIN {re.escape(pin)}\s*$.*?^\s*PORT\s*$)(.*?)(^\s*END\s*$)", text, re.S | re.M)
if block is None:
    sys.exit(f"{lef_in}: no pin {pin}")
rect = " ".join(f"{value * layout.dbu:.5f}" for value in (box.left, box.bottom, box.right, box.top))
open(lef_out, "w").write(text[:block.start(2)] + f"\n      LAYER M7 ;\n        RECT  {rect} ;\n" + text[block.end(2):])

removed = 0
for metal, layers in metals.items():
    labels = layout.find_layer(*layers["label"])
    pins = layout.find_layer(*layers["pin"])
    if labels is None or pins is None:
        continue
    for label in [shape for shape in top.shapes(labels).each() if shape.is_text() and shape.text.string == pin]:
        point = db.Point(label.text.x, label.text.y)
        for shape in [shape for shape in top.shapes(pins).each() if shape.bbox().contains(point)]:
            top.shapes(pins).erase(shape)
        top.shapes(labels).erase(label)
        removed += 1
if removed == 0:
    sys.exit(f"{gds_in}: no label {pin}")
for kind in ("drawing", "pin"):
    top.shapes(layout.layer(*metals["M7"][kind])).insert(box)
top.shapes(layout.layer(*metals["M7"]["label"])).insert(db.Text(pin, box.center().x, box.center().y))
layout.write(gds_out)
print(f"{pin}: moved to M7 at {rect} um")
