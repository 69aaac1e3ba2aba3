import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, Results, module_ports  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--model", nargs="*", default=[])
args = parser.parse_args()

report = Results()
result = report.result
finish = report.finish


try:
    netlists = [Netlist(path) for path in args.netlist]
    models = {name: ports for path in args.model for name, ports in module_ports(path).items()}
    models.update({netlist.top: netlist.ports for netlist in netlists})
    cells = sorted({cell for netlist in netlists for cell, pins in netlist.instances.values()} - set(models))
    library = Library(args.liberty.split(), cells)
except (OSError, ValueError) as error:
    result(False, "netlist", str(error))
    finish()

missing = [cell for cell in cells if cell not in library.cells]
if missing:
    result(False, "cells", f"no Liberty or model for {' '.join(missing[:5])}")
    finish()


def direction(cell, pin):
    if cell in models:
        return models[cell].get(re.sub(r"\[\d+\]$", "", pin), (None,))[0]
    return library.cells[cell]["pins"].get(pin, {}).get("direction")


# Every net of a netlist read as Verilog has exactly one driver: an output pin
# or an input port. An assign joins two nets into one, so its nets count
# together, as a reader that merges them sees them.
for path, netlist in zip(args.netlist, netlists):
    name = f"{netlist.top} ({os.path.basename(path)})"
    joins = [f"{left} = {right}" for left, right in netlist.assigns]
    result(not joins, "assign", f"{name}: {len(joins)} assign statements" + (f", such as {joins[0]}" if joins else ""))

    drivers = {}
    loads = {}
    unknown = []
    for port in netlist.port_order:
        if netlist.ports[port][0] == "input":
            for bit in netlist.port_bits(port):
                drivers.setdefault(netlist.find(bit), []).append(f"port {bit}")
    for instance, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if re.match(r"\d+'[bh]", net):
                continue
            kind = direction(cell, pin)
            if kind == "output":
                drivers.setdefault(netlist.find(net), []).append(f"{instance}/{pin}")
            elif kind == "input":
                loads.setdefault(netlist.find(net), []).append(f"{instance}/{pin}")
            else:
                unknown.append(f"{instance}/{pin}")
    for port in netlist.port_order:
        if netlist.ports[port][0] == "output":
            for bit in netlist.port_bits(port):
                loads.setdefault(netlist.find(bit), []).append(f"port {bit}")

    result(not unknown, "pins", f"{name}: {len(unknown)} pins of no known direction"
           + (f", such as {unknown[0]}" if unknown else ""))
    several = sorted(net for net, names in drivers.items() if len(names) > 1)
    result(not several, "drivers", f"{name}: {len(drivers)} driven nets, {len(several)} with more than one driver"
           + (f", such as {several[0]} ({', '.join(drivers[several[0]][:3])})" if several else ""))
    undriven = sorted(net for net in loads if net not in drivers)
    result(not undriven, "undriven", f"{name}: {len(undriven)} loaded nets without a driver"
           + (f", such as {undriven[0]} ({', '.join(loads[undriven[0]][:3])})" if undriven else ""))

finish()
