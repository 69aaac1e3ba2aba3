import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, Results, module_ports, write_models  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--block-netlist", nargs="*", default=[])
parser.add_argument("--liberty", required=True)
parser.add_argument("--gate-model", default="")
parser.add_argument("--chains", default="")
parser.add_argument("--block-chains", default="")
parser.add_argument("--clocks", default="clk ring_clk")
parser.add_argument("--period", type=float, default=10.0)
parser.add_argument("--work", required=True)
parser.add_argument("--verilate", required=True)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

report = Results()
result = report.result
finish = report.finish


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


def scan_ports(netlist):
    # chains by port name, scan_in[k] to scan_out[k]
    inputs, outputs = [], []
    for port in netlist.port_order:
        direction = netlist.ports[port][0]
        if port.startswith("scan_") and port.endswith("_in") and direction == "input":
            partner = port[:-3] + "_out"
            if partner not in netlist.ports:
                result(False, "ports", f"{port} has no {partner}")
                continue
            inputs += netlist.port_bits(port)
            outputs += netlist.port_bits(partner)
    return inputs, outputs


class Design:
    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input":
                    self.loads.setdefault(netlist.find(net), []).append((name, pin))
        self.flops = {name for name, (cell, pins) in netlist.instances.items()
                      if cell in library.cells and library.cells[cell]["ff"]}
        self.scan_flops = {name for name in self.flops
                           if "SI" in library.cells[netlist.instances[name][0]]["pins"]}
        self.block_instances = {name for name, (cell, pins) in netlist.instances.items() if cell in blocks}
        self.scan_inputs, self.scan_outputs = scan_ports(netlist)
        self.chain_of = {}
        self.block_entries = {}

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if cell in self.blocks:
            return self.blocks[cell].ports.get(base, (None,))[0]
        if cell in library.cells:
            return library.direction(cell, pin)
        return models.get(cell, {}).get(base, (None,))[0]

    def next_hop(self, net, ends):
        # the next scan input or chain end behind a net, through buffers and inverters
        frontier = [(net, 0)]
        for depth in range(64):
            found = []
            following = []
            for current, inversions in frontier:
                if current in ends:
                    found.append(("port", ends[current], inversions))
                for instance, pin in self.loads.get(current, []):
                    cell = self.netlist.instances[instance][0]
                    if instance in self.scan_flops and pin == "SI":
                        found.append(("flop", instance, inversions))
                        continue
                    if instance in self.block_instances and pin in self.blocks[cell].chains:
                        found.append(("block", (instance, pin), inversions))
                        continue
                    if cell not in library.cells:
                        continue
                    polarity = buffer_polarity(cell)
                    if polarity and pin == polarity[0]:
                        output = self.netlist.instances[instance][1].get(polarity[1])
                        if output:
                            following.append((self.netlist.find(output), inversions + polarity[2]))
            if found:
                return found
            frontier = following
        return []

    def trace(self, start, end_port):
        # flops of one chain, with block segments counted by their own length
        net = self.netlist.find(start)
        ends = {self.netlist.find(bit): bit for bit in self.scan_outputs}
        length = 0
        members = []
        inversions = 0
        while True:
            found = self.next_hop(net, ends)
            if not found:
                return length, members, inversions, f"ends after {length} flops on net {net}"
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                return length, members, inversions, f"forks after {length} flops into {names}"
            kind, target, hops = found[0]
            inversions += hops
            if kind == "port":
                if target != end_port:
                    return length, members, inversions, f"reaches {target}, not {end_port}"
                return length, members, inversions, None
            if kind == "block":
                instance, pin = target
                if target in self.block_entries:
                    return length, members, inversions, f"enters {instance}/{pin} twice"
                self.block_entries[target] = start
                block = self.blocks[self.netlist.instances[instance][0]]
                block_length, block_end, block_inversions = block.chains[pin]
                length += block_length
                inversions += block_inversions
                members.append(f"{instance}/{pin}")
                output = self.netlist.instances[instance][1].get(block_end)
                if output is None:
                    return length, members, inversions, f"{instance}/{block_end} is open"
                net = self.netlist.find(output)
                continue
            if target in self.chain_of:
                return length, members, inversions, f"joins {target}, already on {self.chain_of[target]}"
            self.chain_of[target] = start
            length += 1
            members.append(target)
            inversions += 1
            output = self.netlist.instances[target][1].get("QN")
            if output is None:
                return length, members, inversions, f"{target} has no QN net"
            net = self.netlist.find(output)


class Block:
    # a hardened block whose chains were traced in its own netlist
    def __init__(self, design):
        self.ports = design.netlist.ports
        self.flops = len(design.flops)
        self.chains = {}


def read_chains(path, label):
    # expected chain lengths from the stitch report
    if not path:
        return None
    try:
        with open(path) as handle:
            return {row["output"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except (OSError, KeyError) as error:
        result(False, "report", f"{label} stitch report {path}: {error}")
        return {}


# netlists and cells
try:
    netlist = Netlist(args.netlist)
    block_netlists = [Netlist(path) for path in args.block_netlist]
    gate_files = args.gate_model.split()
    models = {name: ports for path in gate_files for name, ports in module_ports(path).items()}
    cells = sorted({cell for design in [netlist] + block_netlists for cell, pins in design.instances.values()}
                   - {block.top for block in block_netlists})
    library = Library(args.liberty.split(), cells)
except (OSError, ValueError) as error:
    result(False, "netlist", str(error))
    finish()

# a cell with a model file of its own needs no Liberty, as the SRAM
missing = [cell for cell in cells if cell not in library.cells and cell not in models]
cells = [cell for cell in cells if cell in library.cells]
if missing:
    result(False, "cells", f"no Liberty for {' '.join(missing[:5])}")
    finish()

blocks = {}
block_flops = 0
for block_netlist in block_netlists:
    design = Design(block_netlist, {})
    block = Block(design)
    for start, end in zip(design.scan_inputs, design.scan_outputs):
        length, members, inversions, problem = design.trace(start, end)
        result(problem is None, "block trace", f"{block_netlist.top} {start} -> {end}: "
               f"{problem or f'{length} flops, {inversions} inversions'}")
        block.chains[start] = (length, end, inversions % 2)
    covered = len(design.chain_of)
    result(covered == block.flops, "block cover", f"{block_netlist.top}: {covered} of {block.flops} flops on chains")
    blocks[block_netlist.top] = block

top = Design(netlist, blocks)
chains = []
for start, end in zip(top.scan_inputs, top.scan_outputs):
    length, members, inversions, problem = top.trace(start, end)
    if problem:
        result(False, "trace", f"{start}: {problem}")
        chains.append((start, end, None, None, members))
        continue
    parity = inversions % 2
    chains.append((start, end, length, parity, members))
    segments = sum(1 for member in members if "/" in member)
    result(length > 0, "trace", f"{start} -> {end}: {length} flops"
           + (f" in {segments} block segments and {len(members) - segments} flops of its own" if segments else "")
           + f", {inversions} inversions, {'inverting' if parity else 'non-inverting'}, "
           f"last {members[-1] if members else 'none'}")

orphans = sorted(top.flops - set(top.chain_of))
unentered = sorted(f"{instance}/{pin}" for instance in top.block_instances
                   for pin in blocks[netlist.instances[instance][0]].chains
                   if (instance, pin) not in top.block_entries)
total = len(top.flops) + sum(blocks[netlist.instances[instance][0]].flops for instance in top.block_instances)
on_chains = len(top.chain_of) + sum(blocks[netlist.instances[instance][0]].chains[pin][0]
                                    for instance, pin in top.block_entries)
traced = [chain for chain in chains if chain[2]]
result(not orphans and not unentered and len(traced) == len(top.scan_inputs), "cover",
       f"{on_chains} of {total} flops on {len(traced)} chains"
       + (f", not on a chain: {' '.join(orphans[:4])}" if orphans else "")
       + (f", block inputs not on a chain: {' '.join(unentered[:4])}" if unentered else ""))
if not traced:
    finish()

# lengths against the stitch reports
expected = read_chains(args.chains, netlist.top)
block_expected = read_chains(args.block_chains, "block")
if expected is not None:
    by_input = {row["input"]: row for row in (block_expected or {}).values()}
    for start, end, length, parity, members in chains:
        row = expected.get(end)
        if row is None:
            result(False, "length", f"{end}: not in the stitch report")
            continue
        try:
            if "top_flops" in row:
                pins = row["tiles"].split()
                stitched = int(row["top_flops"]) + sum(int(by_input[pin.split("/", 1)[1]]["flops"]) for pin in pins)
            else:
                stitched = int(row["flops"])
        except (KeyError, ValueError) as error:
            result(False, "length", f"{end}: stitch report unreadable ({error})")
            continue
        result(length == stitched, "length", f"{end}: traced {length} flops, stitch report {stitched}")

# testbench
os.makedirs(args.work, exist_ok=True)
try:
    gate_models = write_models(os.path.join(args.work, "cells.v"), cells, library, gate_files)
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
sources += [os.path.abspath(path) for path in args.block_netlist]
sources += sorted({os.path.abspath(path) for path in gate_models.values()})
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
for index, (start, end, length, parity, members) in enumerate(chains):
    if length is None:
        continue
    pattern = patterns[index]
    output = [samples[cycle][index] for cycle in range(1, cycles + 1)]

    def matches(lag, polarity):
        return all(output[cycle - 1] == str(pattern[cycle - lag] ^ polarity)
                   for cycle in range(lag, cycles + 1))

    measured = [(lag, polarity) for lag in range(1, cycles - 63) for polarity in (0, 1) if matches(lag, polarity)]
    expected_shift = (length, parity)
    if measured:
        lag, polarity = measured[0]
        seen = f"returns the pattern after {lag} cycles, {'inverted' if polarity else 'true'}"
    else:
        seen = "never returns the pattern"
    result(measured == [expected_shift], "shift", f"{end}: {seen}, traced {length} flops, "
           f"{'inverted' if parity else 'true'}")

finish()
