import re
import sys

# The first rectangle of one pin is moved 0.5 um along its edge in the LEF
# alone, so that the abstract no longer matches the GDS.
source, target, pin = sys.argv[1:4]
text = open(source).read()
block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*$", text, re.S | re.M)
if block is None:
    sys.exit(f"{source}: no pin {pin}")
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = block.group(0).replace(rect.group(0), f"RECT {x1 + 0.5:g} {y1:g} {x2 + 0.5:g} {y2:g} ;", 1)
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
