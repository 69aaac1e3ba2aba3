#!/usr/bin/env python3
import math
import re
import sys

SCAN_GROWTH = 0.0729      # SDFHx1 less DFFHQNx1, um2
UTILIZATION = 0.54
GRID = 0.27               # row height, a multiple of the 0.054 um site
MARGIN = 1.08             # die edge to core, four rows
LIMIT = 75.0
# The outline was frozen with the RTL at a 58.05 um core. Later RTL keeps it,
# and its utilization may rise to the bound below.
FROZEN_CORE = 58.05
MOST_UTILIZATION = 0.56


def read_usage(path):
    cells = flops = 0
    area = 0.0
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            cells, area = int(fields[0]), float(fields[1])
        elif len(fields) == 3 and re.match(r"(DFF|SDF)", fields[2]):
            flops += int(fields[0])
    if not cells:
        sys.exit(f"{path}: no cell total")
    return cells, flops, area


def main():
    usage, output = sys.argv[1], sys.argv[2]
    cells, flops, area = read_usage(usage)
    scan_area = area + flops * SCAN_GROWTH
    exact = math.sqrt(scan_area / UTILIZATION)
    core = FROZEN_CORE
    side = core + 2 * MARGIN
    status = "within" if side <= LIMIT else "over"
    utilization = scan_area / core ** 2
    with open(output, "w") as out:
        out.write(f"# {cells} cells, {flops} flops, {area:.1f} um2, {scan_area:.1f} um2 as scan flops\n")
        out.write(f"# core side {exact:.2f} um at {100 * UTILIZATION:.0f}%, {core:.2f} um as frozen, {100 * utilization:.1f}% utilization\n")
        out.write(f"# die side {side:.2f} um with the core margin, {status} the {LIMIT:.0f} um limit\n")
        out.write(f"export DIE_AREA = 0 0 {side:.2f} {side:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {side - MARGIN:.2f} {side - MARGIN:.2f}\n")
    print(f"cells {cells} flops {flops} area {area:.1f} scan_area {scan_area:.1f} core {core:.2f} side {side:.2f}")
    if side > LIMIT:
        sys.exit(f"tile side {side:.2f} um is over {LIMIT:.0f} um")
    if utilization > MOST_UTILIZATION:
        sys.exit(f"utilization {100 * utilization:.1f}% of the frozen core is over {100 * MOST_UTILIZATION:.0f}%")


if __name__ == "__main__":
    main()
