import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, module_ports, write_models  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--gate-model", default="")
parser.add_argument("--model", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cells of every netlist, less the modules that a netlist or a model file defines
netlists = [Netlist(path) for path in args.netlist]
defined = {netlist.top for netlist in netlists}
defined |= {name for path in args.model for name in module_ports(path)}
cells = sorted({cell for netlist in netlists for cell, pins in netlist.instances.values()} - defined)
library = Library(args.liberty.split(), cells)
missing = [cell for cell in cells if cell not in library.cells]
if missing:
    sys.exit(f"no Liberty for {' '.join(missing[:5])}")
write_models(args.out, cells, library, args.gate_model.split())
