import re
import sys

# The tie-off of scan_ring_out is deleted, so the port is left undriven.
source, target = sys.argv[1:3]
text = open(source).read()
damaged, count = re.subn(r"\n\s*assign\s+scan_ring_out\s*=[^;]*;", "", text)
if count != 1:
    sys.exit(f"{source}: expected one tie-off of scan_ring_out, found {count}")
open(target, "w").write(damaged)
