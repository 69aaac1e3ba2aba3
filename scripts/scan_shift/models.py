import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, write_models  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--gate-model", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist)
cells = sorted({cell for cell, pins in netlist.instances.values()})
library = Library(args.liberty.split(), cells)
missing = [cell for cell in cells if cell not in library.cells]
if missing:
    sys.exit(f"no Liberty for {' '.join(missing[:5])}")
write_models(args.out, cells, library, args.gate_model.split())
