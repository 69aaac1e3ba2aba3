#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys
import threading
import tomllib

from buffer_classes import Endpoint, classify_cluster, classify_tile
from cell_counts import kind_of

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)")
GATE = re.compile(r"ICG")
REPEATER = re.compile(r"(BUF|HB|INV)")
PHYSICAL = re.compile(r"FILL|DECAP|TAP")
TIE = re.compile(r"TIE(HI|LO)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SRAM_OUTPUTS = {"rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}

TILE_FLOPS = [
    ("decode schedule register", r"u_decode\.(sched_q|sched_reserved_q|sched_valid_q)\b"),
    ("write1 staging", r"u_decode\.(write1_pending|write1_addr_late|write1_immediate_late|immediate_late)\b"),
    ("decode register", r"u_decode\."),
    ("register-file storage", r"u_regfile\.g_entry\[\d+\]\.value\b"),
    ("evaluator operand registers",
     r"u_eval\.(operand_[abc]|rotate_[abc]_q|truth_table_q|addr_operand|pending_operand)\b"),
    ("evaluator result registers", r"u_eval\.(result|result_late|addr_result|addr_late|pending_result|pending_late)\b"),
    ("switch input registers", r"u_switch\.g_link\[\d+\]\.(input_reg|loaded)\b"),
    ("switch output registers", r"u_switch\.g_link\[\d+\]\.output_reg\b"),
    ("inject register", r"u_switch\.inject_q\b"),
    ("eject register", r"u_switch\.eject_q\b"),
    ("error counters", r"u_switch\.g_link\[\d+\]\.errors\b"),
    ("ring node", r"u_ring_node\."),
    ("other", r"core_rst_n\b"),
]
CLUSTER_FLOPS = [
    ("fetch ram_write_data staging", r"u_fetch_r\d_c\d\.ram_write_data\b"),
    ("fetch sched_instr register", r"u_fetch_r\d_c\d\.sched_instr\b"),
    ("fetch address and control", r"u_fetch_r\d_c\d\.(ram_address|ram_enable|ram_write_q|ram_write|sched_valid|step_fetched|step_read)\b"),
    ("fetch read-back", r"u_fetch_r\d_c\d\.(ring_read|read_part|read_word)\b"),
    ("sequencer and run enables", r"(u_sequencer\.|execute\$|schedule_valid\$)"),
    ("ring controller", r"u_ring_ctrl\."),
    ("link retiming registers", r"u_retime_[nsew]\d\.(link_out|tile_link_in)\b"),
    ("reset synchronizers", r"u_(core|ring)_reset\."),
]
GATE_UNIT = re.compile(r"(u_decode|u_eval|u_regfile|u_switch|u_ring_node|u_retime_[nsew]\d|u_sequencer|u_fetch_r\d_c\d)\.")


class Fail(Exception):
    pass


# inputs

def read_instances(path):
    if not os.path.isfile(path):
        raise Fail(f"no power table {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in ["instance", "cell"] + COLUMNS if column not in header]
    if missing:
        raise Fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in header}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name = fields[index["instance"]]
            values = [float(fields[index[column]]) for column in COLUMNS]
        except ValueError:
            raise Fail(f"unparsed line {number} of {path}: {line[:80]!r}")
        if not name or name in instances:
            raise Fail(f"line {number} of {path} names {name!r} twice or not at all")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Fail(f"line {number} of {path}: the parts of {name} do not add up to its total")
        instances[name] = (fields[index["cell"]], values)
    return instances


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise Fail(f"no activity file {path}")
    activity = {}
    loader = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # the loader that applies the values closes the file
            if line.startswith("foreach {objects setter}"):
                loader = True
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Fail(f"unparsed line {number} of {path}: {line[:80]!r}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Fail(f"unparsed line {number} of {path}: {line[:80]!r}")
            name = match.group(1).replace("\\", "")
            if name in activity:
                raise Fail(f"line {number} of {path} sets {name} a second time")
            activity[name] = (rate, duty)
    if not loader:
        raise Fail(f"{path} is cut short: its loader is missing")
    return activity


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.\[\]:;]")


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Fail(f"no netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if self.module is None or not self.instances:
            raise Fail(f"{path} holds no module with instances")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            if self.module is not None:
                raise Fail(f"{self.path} holds more than one module")
            self.module = tokens[1]
            return
        if head in ("input", "output", "inout", "wire"):
            bits = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                self.widths[name] = bits
                if head != "wire":
                    self.ports[name] = (head, bits)
            return
        if head == "assign":
            raise Fail(f"{self.path} holds an assign, which this report does not trace")
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Fail(f"unparsed statement in {self.path}: {' '.join(tokens[:8])}")
        cell, instance = tokens[0], self.name(tokens[1])
        pins = {}
        body = tokens[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise Fail(f"unparsed connection of {instance} in {self.path}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(body[position + 3:end], instance)
            position = end + 1
        if instance in self.instances:
            raise Fail(f"{instance} appears twice in {self.path}")
        self.instances[instance] = (cell, pins)

    def expression(self, tokens, instance):
        if not tokens:
            return [None]
        if tokens[0] == "{":
            nets = []
            for part in self.split(tokens[1:-1]):
                nets += self.expression(part, instance)
            return nets
        if re.match(r"\d+'", tokens[0]):
            raise Fail(f"{instance} ties a pin to the constant {tokens[0]}")
        name = self.name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) != 1:
            raise Fail(f"unparsed net {' '.join(tokens)} on {instance}")
        bits = self.widths.get(name)
        return [f"{name}[{bit}]" for bit in bits] if bits else [name]

    @staticmethod
    def split(tokens):
        part = []
        depth = 0
        for token in tokens:
            if token == "," and depth == 0:
                yield part
                part = []
                continue
            depth += token in "({["
            depth -= token in ")}]"
            part.append(token)
        if part:
            yield part

    def port_bits(self, direction):
        for name, (kind, bits) in self.ports.items():
            if kind == direction:
                yield from ([f"{name}[{bit}]" for bit in bits] if bits else [name])


# connectivity

# drivers and loads of every net
class Graph:
    def __init__(self, netlist, block_ports):
        self.netlist = netlist
        self.cells = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.out_ports = set(netlist.port_bits("output"))
        for port in netlist.port_bits("input"):
            self.driver[port] = ("port", port)
        for instance, (cell, pins) in netlist.instances.items():
            self.cells[instance] = cell
            for pin, nets in pins.items():
                output = self.is_output(cell, pin, block_ports)
                for pin_bit, net in zip(self.pin_bits(cell, pin, len(nets), block_ports), nets):
                    if net is None:
                        continue
                    if output:
                        if net in self.driver:
                            raise Fail(f"net {net} has two drivers, {self.driver[net]} and {instance}/{pin_bit}")
                        self.driver[net] = (instance, pin_bit)
                        self.outputs[instance].append((pin_bit, net))
                    else:
                        self.loads[net].append((instance, pin_bit))
                        self.inputs[instance].append((pin_bit, net))

    @staticmethod
    def is_output(cell, pin, block_ports):
        if cell.startswith("fakeram"):
            return pin in SRAM_OUTPUTS
        if cell in block_ports:
            if pin not in block_ports[cell]:
                raise Fail(f"{cell} has no pin {pin}")
            return block_ports[cell][pin][0] == "output"
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            raise Fail(f"no pin directions for cell {cell}")
        return pin in CELL_OUTPUTS

    @staticmethod
    def pin_bits(cell, pin, count, block_ports):
        bits = block_ports.get(cell, {}).get(pin, (None, None))[1]
        if bits:
            if len(bits) != count:
                raise Fail(f"{cell} pin {pin} has {len(bits)} bits, {count} connected")
            return [f"{pin}[{bit}]" for bit in bits]
        if count == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]


def kind(cell):
    if PHYSICAL.search(cell):
        return "physical"
    if FLOP.match(cell):
        return "flop"
    if GATE.match(cell):
        return "gate"
    if TIE.match(cell):
        return "tie"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        return "block"
    return "logic"


def flop_group(name, table):
    for group, pattern in table:
        if re.match(pattern, name):
            return group
    return None


# Each combinational cell is traced forward through logic to the first
# sequential sinks and backward to the first sequential sources, as sets of
# labels, with the number of sink register words behind each label.
class Tracer:
    def __init__(self, graph, sink_label, source_label):
        self.graph = graph
        self.sink_label = sink_label
        self.source_label = source_label
        self.sink_index = {}
        self.sink_labels = []
        self.forward = {}
        self.backward = {}

    # Sinks are counted by register word, so that a wide counter behind one
    # parity tree does not outvote the crossbar words beside it.
    def sink_bit(self, point):
        instance, pin = point
        label = self.sink_label(instance, pin)
        if instance == "port":
            word = re.sub(r"\[\d+\]$", "", pin)
        elif kind(self.graph.cells[instance]) == "flop":
            word = re.sub(r"(\[\d+\])?\$.*$", "", instance)
        else:
            word = instance + "/" + re.sub(r"\[\d+\]$", "", pin)
        key = (word, label)
        if key not in self.sink_index:
            self.sink_index[key] = len(self.sink_labels)
            self.sink_labels.append(label)
        return 1 << self.sink_index[key]

    def sinks_of_net(self, net):
        if net in self.forward:
            if self.forward[net] is None:
                raise Fail(f"combinational loop through net {net}")
            return self.forward[net]
        self.forward[net] = None
        bits = 0
        if net in self.graph.out_ports:
            bits |= self.sink_bit(("port", net))
        for instance, pin in self.graph.loads.get(net, []):
            if kind(self.graph.cells[instance]) == "logic":
                for _, out in self.graph.outputs[instance]:
                    bits |= self.sinks_of_net(out)
            else:
                bits |= self.sink_bit((instance, pin))
        self.forward[net] = bits
        return bits

    def sources_of_net(self, net):
        if net in self.backward:
            if self.backward[net] is None:
                raise Fail(f"combinational loop through net {net}")
            return self.backward[net]
        self.backward[net] = None
        driver = self.graph.driver.get(net)
        if driver is None:
            raise Fail(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            labels = frozenset([self.source_label("port", pin)])
        else:
            cell = self.graph.cells[instance]
            if kind(cell) == "tie":
                labels = frozenset()
            elif kind(cell) == "logic":
                labels = frozenset()
                for _, net_in in self.graph.inputs[instance]:
                    labels |= self.sources_of_net(net_in)
            else:
                labels = frozenset([self.source_label(instance, pin)])
        self.backward[net] = labels
        return labels

    def cell(self, instance):
        bits = 0
        for _, net in self.graph.outputs[instance]:
            bits |= self.sinks_of_net(net)
        sources = frozenset()
        for _, net in self.graph.inputs[instance]:
            sources |= self.sources_of_net(net)
        sinks = collections.Counter()
        position = 0
        while bits:
            if bits & 1:
                sinks[self.sink_labels[position]] += 1
            bits >>= 1
            position += 1
        return sources, sinks


# buffer classes as scripts/buffer_classes.py has them, from the netlist
# rather than from a session of the router
def repeater(graph, instance):
    return instance != "port" and REPEATER.match(graph.cells[instance]) is not None


def endpoint_of(graph, instance):
    cell = graph.cells[instance]
    return kind(cell) in ("flop", "gate", "block")


def buffer_trace(graph, instance, masters):
    inputs = graph.inputs[instance]
    outputs = graph.outputs[instance]
    root = "none:"
    if inputs:
        net = inputs[0][1]
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None:
                root = f"none:{net}"
                break
            source, pin = driver
            if source == "port":
                root = f"port:{pin}"
                break
            if not repeater(graph, source):
                root = f"pin:{source}/{pin}"
                break
            if not graph.inputs[source]:
                root = f"none:{source}"
                break
            net = graph.inputs[source][0][1]
    leaves = {}
    pending = [net for _, net in outputs]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.out_ports:
            leaves[f"port:{net}"] = None
        for load, pin in graph.loads.get(net, []):
            if repeater(graph, load):
                pending += [out for _, out in graph.outputs[load]]
            else:
                leaves[f"pin:{load}/{pin}"] = load
    ends = set()
    pending = []
    for load in leaves.values():
        if load is not None and not endpoint_of(graph, load):
            pending += [(out, 1) for _, out in graph.outputs[load]]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.out_ports:
            ends.add(f"port:{net}")
        for load, pin in graph.loads.get(net, []):
            if endpoint_of(graph, load):
                ends.add(f"pin:{load}/{pin}")
                continue
            step = depth if repeater(graph, load) else depth + 1
            if step > 4:
                continue
            pending += [(out, step) for _, out in graph.outputs[load]]
    make = lambda token: Endpoint(token, masters)
    return make(root), [make(token) for token in sorted(leaves)], [make(token) for token in sorted(ends)]


def buffer_class(graph, instance, masters, classify):
    try:
        root, leaves, ends = buffer_trace(graph, instance, masters)
    except Exception as error:
        raise Fail(f"buffer {instance}: {error}")
    return classify(root, leaves, True) or classify(root, ends, False) or "other"


# labels and group rules of the tile
def tile_sink_label(graph):
    def label(instance, pin):
        if instance == "port":
            if pin.startswith(("scan_out", "scan_ring_out")):
                return ("scan", "")
            if pin.startswith("link_"):
                return ("link out", "")
            if pin.startswith("ring_"):
                return ("ring", "")
            return ("port", pin)
        cell = graph.cells[instance]
        if pin in SCAN_PINS:
            return ("scan", "")
        if pin in CLOCK_PINS:
            return ("clock", "")
        if kind(cell) == "gate":
            return ("enable", "regfile" if instance.startswith("u_regfile.") else "other")
        return ("flop", flop_group(instance, TILE_FLOPS))
    return label


def tile_source_label(graph):
    def label(instance, pin):
        if instance == "port":
            if pin.startswith("scan_"):
                return "scan"
            if pin in ("rst_n", "ring_rst_n"):
                return "reset"
            if pin.startswith("sched_"):
                return "schedule port"
            if pin.startswith("link_"):
                return "link port"
            if pin.startswith("ring_"):
                return "ring node"
            return "clock"
        cell = graph.cells[instance]
        if kind(cell) == "gate":
            return "clock"
        group = flop_group(instance, TILE_FLOPS)
        return "reset" if group == "other" else group
    return label


def tile_logic_group(sources, sink):
    data = sources - {"reset", "scan", "clock"}
    category, group = sink
    if category == "scan" or not data and "scan" in sources:
        return "scan and enables"
    if not data and "reset" in sources:
        return "reset"
    if category == "enable":
        return "register-file write select" if group == "regfile" else "clock gate enables"
    if category == "ring" or "ring node" in data or group == "ring node":
        return "ring"
    if category == "link out":
        return "link outputs"
    if category != "flop":
        return "other"
    if group == "register-file storage":
        return "register-file write data"
    if group in ("evaluator operand registers", "inject register") and "register-file storage" in data:
        return "register-file read multiplexers"
    if group in ("evaluator operand registers", "evaluator result registers"):
        return "evaluator rotators and truth table"
    if group in ("switch output registers", "eject register", "inject register"):
        return "switch crossbar"
    if group == "switch input registers":
        return "link inputs" if "link port" in data else "switch crossbar"
    if group == "error counters":
        return "error counters"
    if group == "decode schedule register":
        return "schedule register inputs"
    if group in ("decode register", "write1 staging"):
        return "decoder"
    return "other"


# labels and group rules of the cluster top
def cluster_sink_label(graph):
    def label(instance, pin):
        if instance == "port":
            if pin.startswith(("scan_out", "scan_ring_out")):
                return ("scan", "")
            if pin.startswith("link_"):
                return ("link port", "")
            if pin.startswith("ring_"):
                return ("ring", "")
            return ("port", pin)
        cell = graph.cells[instance]
        if cell == "nx_tile":
            base = pin.split("[")[0]
            if base.startswith("scan_"):
                return ("scan", "")
            if base.startswith("link_"):
                return ("tile link in", "")
            if base.startswith("sched_"):
                return ("schedule", "")
            if base.startswith("ring_in"):
                return ("ring", "")
            if base in ("clk", "ring_clk"):
                return ("clock", "")
            return ("tile", base)
        if cell.startswith("fakeram"):
            return ("clock", "") if pin in CLOCK_PINS else ("sram input", "")
        if pin in SCAN_PINS:
            return ("scan", "")
        if pin in CLOCK_PINS:
            return ("clock", "")
        if kind(cell) == "gate":
            return ("enable", "")
        return ("flop", flop_group(instance, CLUSTER_FLOPS))
    return label


def cluster_source_label(graph):
    def label(instance, pin):
        if instance == "port":
            if pin.startswith("scan_"):
                return "scan"
            if pin in ("rst_n", "ring_rst_n"):
                return "reset"
            if pin.startswith("link_"):
                return "link port"
            if pin.startswith("ring_"):
                return "ring controller"
            if pin == "seq_run":
                return "run"
            return "clock"
        cell = graph.cells[instance]
        if cell == "nx_tile":
            base = pin.split("[")[0]
            if base.startswith("scan_"):
                return "scan"
            if base.startswith("link_"):
                return "tile link out"
            return "ring controller"
        if cell.startswith("fakeram"):
            return "sram"
        if kind(cell) == "gate":
            return "clock"
        group = flop_group(instance, CLUSTER_FLOPS)
        return "reset" if group == "reset synchronizers" else group
    return label


def cluster_logic_group(sources, sink):
    data = sources - {"reset", "scan", "clock"}
    category, group = sink
    if category == "scan" or not data and "scan" in sources:
        return "scan and enables"
    if not data and "reset" in sources:
        return "reset"
    if category == "enable":
        return "clock gating"
    if category == "link port" or group == "link retiming registers" or "link port" in data:
        return "boundary links"
    if category == "tile link in":
        return "tile-to-tile links" if "tile link out" in data else "boundary links"
    if category == "schedule" or group == "fetch sched_instr register":
        return "schedule bus"
    if category == "sram input" or group in ("fetch ram_write_data staging", "fetch address and control"):
        return "SRAM write data and address"
    if category == "ring" or group in ("ring controller", "fetch read-back") or "ring controller" in data:
        return "ring"
    if group == "sequencer and run enables" or "run" in data:
        return "scan and enables"
    return "other"


# grouping of one level

def logic_vote(tracer, instance, logic_group, cell):
    sources, sinks = tracer.cell(instance)
    votes = collections.Counter()
    for sink, count in sinks.items():
        votes[logic_group(sources, sink)] += count
    if not votes:
        raise Fail(f"{instance} ({cell}) drives no sequential sink or port")
    best = max(sorted(votes), key=lambda label: votes[label])
    return best, len(votes) > 1


def level_groups(name, instances, netlist, block_ports):
    graph = Graph(netlist, block_ports)
    tile = name == "nx_tile"
    masters = dict(graph.cells)
    for instance, (cell, _) in instances.items():
        if instance not in graph.cells:
            if not PHYSICAL.search(cell):
                raise Fail(f"{instance} ({cell}) has power but is not in {netlist.path}")
            masters[instance] = cell
    for instance in graph.cells:
        if instance not in instances:
            raise Fail(f"{instance} of {netlist.path} has no line in the power table")
        if instances[instance][0] != graph.cells[instance]:
            raise Fail(f"{instance} is {graph.cells[instance]} in the netlist, "
                       f"{instances[instance][0]} in the power table")

    if tile:
        tracer = Tracer(graph, tile_sink_label(graph), tile_source_label(graph))
        logic_group, classify, flops = tile_logic_group, classify_tile, TILE_FLOPS
    else:
        tracer = Tracer(graph, cluster_sink_label(graph), cluster_source_label(graph))
        logic_group, classify, flops = cluster_logic_group, classify_cluster, CLUSTER_FLOPS

    group_of = {}
    shared = collections.Counter()
    for instance, (cell, _) in instances.items():
        category = kind(cell)
        counted = kind_of(instance, cell)
        if category == "physical":
            group = ("fill and taps", "fill")
        elif category == "flop":
            unit = flop_group(instance, flops)
            if unit is None:
                raise Fail(f"flop {instance} is in no register group")
            group = ("flops: " + unit, "flops")
        elif category == "gate":
            match = GATE_UNIT.match(instance)
            unit = re.sub(r"\d", "*", match.group(1)) if match else "top"
            group = ("clock gates: " + unit.removeprefix("u_"), "gates")
        elif category == "block":
            group = ("tiles", "macro") if cell == "nx_tile" else \
                ("SRAMs", "macro") if cell.startswith("fakeram") else None
            if group is None:
                raise Fail(f"{instance} is a {cell}, which has no group")
        elif category == "tie":
            group = ("tie cells", "logic")
        elif re.match(r"ram_clock_buffer", instance):
            group = ("SRAM clock buffers", "clock tree")
        elif counted == "clock tree":
            group = ("clock tree buffers", "clock tree")
        elif re.match(r"scan(_ring)?_out(_\d+)?_driver$", instance):
            group = ("scan and enables", "logic" if tile else "logic and buffers")
        elif counted in ("repair buffers", "hold buffers"):
            cls = buffer_class(graph, instance, masters, classify)
            # the buffer classes leave most data buffers in other, which the
            # traced source and sink groups then name
            if cls == "other":
                traced = logic_vote(tracer, instance, logic_group, cell)[0]
                cls = f"other ({traced})" if tile else traced
            if tile:
                group = (f"{counted}, {cls}", "buffers")
            else:
                group = (cls, "logic and buffers")
        else:
            best, several = logic_vote(tracer, instance, logic_group, cell)
            shared[best] += several
            group = (best, "logic" if tile else "logic and buffers")
        group_of[instance] = group
    return graph, group_of, shared


def rate_of(activity, key, what):
    if key not in activity:
        raise Fail(f"no activity for {what} {key}")
    return activity[key][0]


def tables(instances, activity, graph, group_of, blocks, macro_mw, clock_hz):
    rows = {}
    for instance, (cell, values) in instances.items():
        group, category = group_of[instance]
        row = rows.setdefault(group, {"group": group, "kind": category, "cells": 0, "power": [0.0] * 5,
                                      "out": [0.0, 0], "clock": [0.0, 0]})
        row["cells"] += 1
        values = list(values)
        fixed = 0.0
        if cell in blocks:
            values = list(blocks[cell])
        if cell in macro_mw:
            fixed = macro_mw[cell] * 1e-3
        row["power"][0] += values[0]
        row["power"][1] += values[1]
        row["power"][2] += values[2]
        row["power"][3] += fixed
        row["power"][4] += values[3] + fixed
        if instance not in graph.cells:
            continue
        for pin, net in graph.outputs[instance]:
            row["out"][0] += rate_of(activity, f"{instance}.{pin}", "output pin")
            row["out"][1] += 1
        if category in ("flops", "gates", "macro"):
            for pin, net in graph.inputs[instance]:
                if pin in CLOCK_PINS:
                    row["clock"][0] += rate_of(activity, f"{instance}.{pin}", "clock pin")
                    row["clock"][1] += 1
    result = []
    for row in rows.values():
        out = row["out"][0] / row["out"][1] / clock_hz if row["out"][1] else None
        clock = row["clock"][0] / row["clock"][1] / clock_hz if row["clock"][1] else None
        result.append((row["group"], row["kind"], row["cells"], [value * 1e3 for value in row["power"]], out, clock))
    result.sort(key=lambda row: (-row[3][4], row[0]))
    return result


def top_nets(instances, activity, graph, clock_hz, count=10):
    nets = []
    for instance, outputs in graph.outputs.items():
        switching = instances[instance][1][1]
        if not outputs or switching <= 0:
            continue
        rates = [activity.get(f"{instance}.{pin}", (0.0, 0.0))[0] for pin, _ in outputs]
        for (pin, net), rate in zip(outputs, rates):
            share = rate / sum(rates) if sum(rates) else 1 / len(outputs)
            fanout = len(graph.loads.get(net, [])) + (net in graph.out_ports)
            nets.append((switching * share * 1e3, net, instance, graph.cells[instance], fanout, rate / clock_hz))
    nets.sort(reverse=True)
    return nets[:count]


def reference_total(path, name):
    if not os.path.isfile(path):
        raise Fail(f"no sign-off figures {path}")
    if path.endswith(".json"):
        figures = json.load(open(path)).get("figures", {})
        if figures.get("power_mw") is None:
            raise Fail(f"{path} has no power_mw figure")
        return float(figures["power_mw"])
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") == "power_mw":
                return float(row["value"])
    raise Fail(f"{path} has no power_mw of {name}")


def macro_budget(path):
    if not os.path.isfile(path):
        raise Fail(f"no limits file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# output

HEADER = ["group", "kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "macro_mw", "total_mw", "share_pct",
          "output_toggles_per_cycle", "clock_toggles_per_cycle"]


def rate_text(rate):
    return "" if rate is None else f"{rate:.4f}"


def write_table(path, note, rows, total):
    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\t".join(HEADER) + "\n")
        for group, category, cells, power, out, clock in rows:
            handle.write("\t".join([group, category, str(cells)] + [f"{value:.6f}" for value in power]
                                   + [f"{100 * power[4] / total:.3f}", rate_text(out), rate_text(clock)]) + "\n")
        sums = [sum(row[3][column] for row in rows) for column in range(5)]
        handle.write("\t".join(["total", "", str(sum(row[2] for row in rows))] + [f"{value:.6f}" for value in sums]
                               + ["100.000", "", ""]) + "\n")


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                      for column, cell in enumerate(row)) for row in [header] + rows]


def read_table(path):
    if not os.path.isfile(path):
        raise Fail(f"no earlier table {path}")
    with open(path) as handle:
        lines = [line for line in handle.read().split("\n") if line and not line.startswith("#")]
    if not lines or lines[0].split("\t")[:1] != ["group"] or "total_mw" not in lines[0].split("\t"):
        raise Fail(f"{path} has no header with group and total_mw")
    header = lines[0].split("\t")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fail(f"unparsed line {number} of {path}")
        table[fields[0]] = float(fields[header.index("total_mw")])
    return table


def comparison(name, before_path, rows):
    before = read_table(before_path)
    after = {row[0]: row[3][4] for row in rows}
    after["total"] = sum(after.values())
    lines = [f"{name}: before {before_path}"]
    body = []
    for group in sorted(set(before) | set(after), key=lambda group: (group == "total", -after.get(group, 0.0))):
        old, new = before.get(group), after.get(group)
        difference = round((new or 0.0) - (old or 0.0), 4) + 0.0
        body.append([group, "" if old is None else f"{old:.4f}", "" if new is None else f"{new:.4f}",
                     f"{difference:+.4f}"])
    return lines + text_table(["group", "before_mw", "after_mw", "difference_mw"], body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", nargs=3, metavar=("POWER", "ACTIVITY", "NETLIST"), required=True,
                        help="instance power table, activity and routed netlist of the tile")
    parser.add_argument("--cluster", nargs=3, metavar=("POWER", "ACTIVITY", "NETLIST"),
                        help="the same of the cluster top")
    parser.add_argument("--tile-figures", required=True, help="report.json of the tile run or runs/signoff.csv")
    parser.add_argument("--cluster-figures", help="report.json of the cluster run or runs/signoff.csv")
    parser.add_argument("--limits", help="limits of the cluster's sign-off, with the macro power")
    parser.add_argument("--out", required=True, help="folder of the tables and the report")
    parser.add_argument("--note", help="first line of every file written, after a #")
    parser.add_argument("--before", help="earlier output folder to compare with")
    parser.add_argument("--target-mw", type=float, help="the cluster's power target, judged on its total")
    arguments = parser.parse_args()
    if arguments.cluster and not (arguments.cluster_figures and arguments.limits):
        parser.error("--cluster needs --cluster-figures and --limits")
    if arguments.target_mw is not None and not arguments.cluster:
        parser.error("--target-mw needs --cluster")

    levels = [("nx_tile", arguments.tile, arguments.tile_figures)]
    if arguments.cluster:
        levels.append(("nx_cluster", arguments.cluster, arguments.cluster_figures))
    note = arguments.note or "generated by scripts/power_groups.py from " + ", ".join(
        os.path.dirname(os.path.dirname(os.path.abspath(files[0]))) for _, files, _ in levels)
    os.makedirs(arguments.out, exist_ok=True)

    report = [note, ""]
    passed = failed = 0
    blocks = {}
    block_ports = {}
    for name, (power_path, activity_path, netlist_path), figures in levels:
        try:
            instances = read_instances(power_path)
            activity = read_activity(activity_path)
            netlist = Netlist(netlist_path)
            if name == "nx_tile":
                block_ports["nx_tile"] = dict(netlist.ports)
            elif "nx_tile" not in blocks:
                raise Fail("the tile level failed, so its power per copy is unknown")
            macro_mw = macro_budget(arguments.limits) if name != "nx_tile" else {}
            if "clk" not in activity:
                raise Fail(f"{activity_path} has no activity of the clk port")
            clock_hz = activity["clk"][0] / 2
            graph, group_of, shared = level_groups(name, instances, netlist, block_ports)
            rows = tables(instances, activity, graph, group_of, blocks, macro_mw, clock_hz)
            nets = top_nets(instances, activity, graph, clock_hz)
            expected = reference_total(figures, name)
        except Fail as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue

        total = sum(row[3][4] for row in rows)
        if name == "nx_tile":
            parts = [sum(values[column] for _, values in instances.values()) for column in range(4)]
            blocks["nx_tile"] = parts
        write_table(os.path.join(arguments.out, name + ".tsv"), note, rows, total)

        deviation = abs(total - expected) / expected if expected else float("inf")
        verdict = "PASS" if deviation <= 1e-3 else "FAIL"
        line = f"{verdict} {name} total: {total:.4f} mW in {len(rows)} groups, {expected:.4f} mW at sign-off " \
               f"({figures}), {100 * deviation:.4f}% apart"
        print(line)
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
        if name == "nx_cluster" and arguments.target_mw is not None:
            verdict = "PASS" if total <= arguments.target_mw else "FAIL"
            print(f"{verdict} nx_cluster power target: {total:.4f} mW against at most {arguments.target_mw:.4f} mW")
            passed += verdict == "PASS"
            failed += verdict == "FAIL"

        report += [f"{name}: {len(instances)} instances, clk at {clock_hz / 1e9:.4f} GHz from its activity, "
                   f"{total:.3f} mW ({line.split(':')[0]})"]
        body = [[group, category, cells, f"{power[4]:.4f}", f"{100 * power[4] / total:.1f}",
                 rate_text(out), rate_text(clock)] for group, category, cells, power, out, clock in rows]
        body.append(["total", "", sum(row[2] for row in rows), f"{total:.4f}", "100.0", "", ""])
        report += text_table(["group", "kind", "cells", "mW", "%", "out/cycle", "clock/cycle"], body)
        if shared:
            report.append("logic cells that feed several groups, each counted whole in the group with the most "
                          "sink register words: " + ", ".join(f"{group} {count}" for group, count in
                                                              shared.most_common() if count))
        report += ["", f"{name}: top nets by switching power"]
        report += text_table(["net", "driver", "cell", "mW", "out/cycle", "fanout"],
                             [[net, driver, cell, f"{power:.4f}", f"{rate:.4f}", fanout]
                              for power, net, driver, cell, fanout, rate in nets])
        report.append("")

        if arguments.before:
            try:
                # a folder of runs/ keeps its tables as before_<level>.tsv
                earlier = os.path.join(arguments.before, name + ".tsv")
                if not os.path.isfile(earlier):
                    earlier = os.path.join(arguments.before, "before_" + name + ".tsv")
                compared = comparison(name, earlier, rows)
            except Fail as error:
                print(f"FAIL {name} before: {error}")
                failed += 1
            else:
                report += compared + [""]

    with open(os.path.join(arguments.out, "power_groups.txt"), "w") as handle:
        handle.write("# " + "\n".join(report) + "\n")
    print("\n".join(report))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# The traces recurse as deep as the longest chain of logic, deeper than the
# default stack allows, so main runs in a thread with a larger stack.
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
