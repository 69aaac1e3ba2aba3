#!/usr/bin/env python3
import sys

import klayout.db as db

# metal layers of the platform's map, with the datatype of their pin shapes
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251


# The stream holds the port shapes on the pin datatype alone, and a wire of
# the top that lands on the part not covered by the tile's own wire would
# stop short. Each pin shape of the top cell is drawn on its metal as well.
def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, 0)
        for shape in top.shapes(pins).each():
            top.shapes(metal).insert(shape.polygon)
            copied += 1
    if copied == 0:
        sys.exit(f"{source}: no pin shapes in {top.name}")
    layout.write(target)
    print(f"{top.name}: {copied} pin shapes drawn on their metal")


if __name__ == "__main__":
    main()
