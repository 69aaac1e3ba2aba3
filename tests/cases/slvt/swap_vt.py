import re
import sys

# Every RVT cell is renamed to its SLVT twin, which puts the share far over the limit.
source, target = sys.argv[1:3]
text = open(source).read()
damaged, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)
if count == 0:
    sys.exit(f"{source}: no RVT cells")
open(target, "w").write(damaged)
