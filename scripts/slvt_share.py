import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=25.0)
args = parser.parse_args()

flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
physical = ("TAPCELL", "FILLER", "DECAP")
counts = Counter()
others = Counter()
try:
    text = open(args.netlist).read()
except OSError as error:
    print(f"FAIL slvt: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)

# one instance per statement that connects pins by name
for statement in text.split(";"):
    match = re.match(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\(\s*\.", statement)
    if not match:
        continue
    cell = match.group(1)
    if cell.startswith(physical):
        continue
    suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if suffix:
        counts[flavours[suffix.group(1)]] += 1
    else:
        others[cell] += 1

total = sum(counts.values())
share = 100.0 * counts["SLVT"] / total if total else 0.0
print("standard cells: " + ", ".join(f"{counts[name]} {name}" for name in ("SLVT", "LVT", "RVT")) + f", {total} in all")
if others:
    print("not counted: " + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
ok = total > 0 and share <= args.limit
print(f"{'PASS' if ok else 'FAIL'} slvt: {share:.1f}% SLVT of {total} instances, limit {args.limit:g}%")
print(f"{int(ok)} passed, {int(not ok)} failed")
sys.exit(0 if ok else 1)
