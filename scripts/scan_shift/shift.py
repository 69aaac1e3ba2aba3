import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, write_models  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--gate-model", default="")
parser.add_argument("--clocks", default="clk ring_clk")
parser.add_argument("--period", type=float, default=10.0)
parser.add_argument("--work", required=True)
parser.add_argument("--verilate", required=True)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

results = []


def result(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def buffer_polarity(cell):
    pins = library.cells[cell]["pins"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", pins[outputs[0]]["function"] or "")
    if function == inputs[0]:
        return inputs[0], outputs[0], 0
    if function == "!" + inputs[0]:
        return inputs[0], outputs[0], 1
    return None


def next_hop(net, ends):
    # the next scan input or chain end behind a net, through buffers and inverters
    frontier = [(net, 0)]
    for depth in range(8):
        found = []
        following = []
        for current, inversions in frontier:
            if current in ends:
                found.append(("port", ends[current], inversions))
            for instance, pin in loads.get(current, []):
                cell = netlist.instances[instance][0]
                if instance in scan_flops and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                polarity = buffer_polarity(cell)
                if polarity and pin == polarity[0]:
                    output = netlist.instances[instance][1].get(polarity[1])
                    if output:
                        following.append((netlist.find(output), inversions + polarity[2]))
        if found:
            return found
        frontier = following
    return []


def trace(start, end_port):
    net = netlist.find(start)
    ends = {netlist.find(bit): bit for bit in scan_outputs}
    flops = []
    inversions = 0
    while True:
        found = next_hop(net, ends)
        if not found:
            return flops, inversions, f"ends after {len(flops)} flops on net {net}"
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:3])
            return flops, inversions, f"forks after {len(flops)} flops into {names}"
        kind, target, hops = found[0]
        inversions += hops
        if kind == "port":
            if target != end_port:
                return flops, inversions, f"reaches {target}, not {end_port}"
            return flops, inversions, None
        if target in chain_of:
            return flops, inversions, f"joins {target}, already on {chain_of[target]}"
        chain_of[target] = start
        flops.append(target)
        inversions += 1
        output = netlist.instances[target][1].get("QN")
        if output is None:
            return flops, inversions, f"{target} has no QN net"
        net = netlist.find(output)


# netlist and cells
try:
    netlist = Netlist(args.netlist)
    cells = sorted({cell for cell, pins in netlist.instances.values()})
    library = Library(args.liberty.split(), cells)
except (OSError, ValueError) as error:
    result(False, "netlist", str(error))
    finish()

missing = [cell for cell in cells if cell not in library.cells]
if missing:
    result(False, "cells", f"no Liberty for {' '.join(missing[:5])}")
    finish()

loads = {}
for name, (cell, pins) in netlist.instances.items():
    for pin, net in pins.items():
        if library.direction(cell, pin) == "input":
            loads.setdefault(netlist.find(net), []).append((name, pin))

flops = {name for name, (cell, pins) in netlist.instances.items() if library.cells[cell]["ff"]}
scan_flops = {name for name in flops if "SI" in library.cells[netlist.instances[name][0]]["pins"]}

# chains by port name, scan_in[k] to scan_out[k]
scan_inputs = []
scan_outputs = []
for port in netlist.port_order:
    direction = netlist.ports[port][0]
    if port.startswith("scan_") and port.endswith("_in") and direction == "input":
        partner = port[:-3] + "_out"
        if partner not in netlist.ports:
            result(False, "ports", f"{port} has no {partner}")
            continue
        scan_inputs += netlist.port_bits(port)
        scan_outputs += netlist.port_bits(partner)

chain_of = {}
chains = []
for start, end in zip(scan_inputs, scan_outputs):
    members, inversions, problem = trace(start, end)
    if problem:
        result(False, "trace", f"{start}: {problem}")
        chains.append((start, end, None, None))
        continue
    parity = inversions % 2
    chains.append((start, end, len(members), parity))
    result(len(members) > 0, "trace", f"{start} -> {end}: {len(members)} flops, "
           f"{inversions} inversions, {'inverting' if parity else 'non-inverting'}, "
           f"last {members[-1] if members else 'none'}")

orphans = sorted(flops - set(chain_of))
traced = [chain for chain in chains if chain[2]]
result(not orphans and len(traced) == len(scan_inputs), "cover",
       f"{len(chain_of)} of {len(flops)} flops on {len(traced)} chains"
       + (f", not on a chain: {' '.join(orphans[:4])}" if orphans else ""))
if not traced:
    finish()

# testbench
os.makedirs(args.work, exist_ok=True)
try:
    gate_models = write_models(os.path.join(args.work, "cells.v"), cells, library, args.gate_model.split())
except ValueError as error:
    result(False, "cells", str(error))
    finish()

longest = max(chain[2] for chain in traced)
cycles = longest + 128
generator = random.Random(7)
patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
with open(os.path.join(args.work, "pattern.mem"), "w") as memory:
    for cycle in range(cycles):
        memory.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

clocks = args.clocks.split()
chain_index = {chain[0]: index for index, chain in enumerate(chains)}
chain_index.update({chain[1]: index for index, chain in enumerate(chains)})
connections = []
for port in netlist.port_order:
    direction = netlist.ports[port][0]
    bits = netlist.port_bits(port)
    if port in clocks:
        expression = port
    elif direction == "input" and all(bit in chain_index for bit in bits):
        expression = "{" + ", ".join(f"shift_in[{chain_index[bit]}]" for bit in bits) + "}"
    elif direction == "output" and all(bit in chain_index for bit in bits):
        expression = "{" + ", ".join(f"shift_out[{chain_index[bit]}]" for bit in bits) + "}"
    elif direction == "output":
        expression = ""
    elif port == "scan_en" or re.search(r"rst_n$", port):
        expression = f"{{{len(bits)}{{1'b1}}}}"
    else:
        expression = f"{len(bits)}'d0"
    connections.append(f"    .{port}({expression})")

half = args.period / 2
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] shift_in;
  logic [CHAINS-1:0] shift_out;
{"".join(f"  logic {clock} = 1'b0;{chr(10)}" for clock in clocks)}
{"".join(f"  always #{half} {clock} = ~{clock};{chr(10)}" for clock in clocks)}
  {netlist.top} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    shift_in = pattern[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge {clocks[0]});
      $display("shift %0d %b", cycle, shift_out);
      if (cycle < CYCLES) shift_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""
with open(os.path.join(args.work, "scan_shift_tb.sv"), "w") as handle:
    handle.write(bench)

# build and run
sources = ["scan_shift_tb.sv", "cells.v", os.path.abspath(args.netlist)]
sources += sorted({os.path.abspath(path) for cell, path in gate_models.items() if cell in cells})
build = shlex.split(args.verilate) + [
    "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
    "--x-assign", "unique", "--x-initial", "unique", "-j", "4", "-O1",
    "--top-module", "scan_shift_tb", "-Mdir", "obj"] + sources
try:
    compiled = subprocess.run(build, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.work, "build.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        result(False, "simulation", f"build failed, see {args.work}/build.log")
        finish()
    run = subprocess.run(["obj/Vscan_shift_tb", "+verilator+rand+reset+2", "+verilator+seed+11"],
                         cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired as error:
    result(False, "simulation", f"timed out after {error.timeout} s")
    finish()
with open(os.path.join(args.work, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)

samples = {}
for line in run.stdout.splitlines():
    match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
    if match:
        samples[int(match.group(1))] = match.group(2)[::-1]
if run.returncode != 0 or len(samples) != cycles:
    result(False, "simulation", f"exit {run.returncode}, {len(samples)} of {cycles} cycles, see {args.work}/run.log")
    finish()

# every chain must return its own pattern after exactly its length
for index, (start, end, length, parity) in enumerate(chains):
    if length is None:
        continue
    pattern = patterns[index]
    output = [samples[cycle][index] for cycle in range(1, cycles + 1)]

    def matches(lag, polarity):
        return all(output[cycle - 1] == str(pattern[cycle - lag] ^ polarity)
                   for cycle in range(lag, cycles + 1))

    measured = [(lag, polarity) for lag in range(1, cycles - 63) for polarity in (0, 1) if matches(lag, polarity)]
    expected = (length, parity)
    if measured:
        lag, polarity = measured[0]
        seen = f"returns the pattern after {lag} cycles, {'inverted' if polarity else 'true'}"
    else:
        seen = "never returns the pattern"
    result(measured == [expected], "shift", f"{end}: {seen}, traced {length} flops, "
           f"{'inverted' if parity else 'true'}")

finish()
