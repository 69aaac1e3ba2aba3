import re
import sys

# The staging gate is also opened by the write flag and loads zero then, so the
# staged word changes at the edge where the SRAM writes it.
source, target = sys.argv[1:3]
text = open(source).read()
damaged, gates = re.subn(r"(\n\s*assign\s+staging_load\s*=\s*)([^;]*);", r"\1(\2) || ram_write_q;", text)
damaged, loads = re.subn(r"(\n\s*ram_write_data\s*<=\s*)ring_data;", r"\1ram_write_q ? 128'd0 : ring_data;", damaged)
if gates != 1 or loads != 1:
    sys.exit(f"{source}: expected one assignment of staging_load and one load of ram_write_data, found {gates} and {loads}")
open(target, "w").write(damaged)
