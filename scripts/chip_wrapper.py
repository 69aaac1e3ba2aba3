#!/usr/bin/env python3
import argparse
import re
import sys

# Each pair names the western or southern cluster first, with the sides that
# face each other. The ring and the scan chains run from west to east only.
PAIRS = [("u_west", "u_east", "e", "w", True), ("u_south", "u_north", "n", "s", False)]


def read_ports(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not module or "clk" not in ports or "ring_clk" not in ports:
        sys.exit(f"{path}: no module with clk and ring_clk ports")
    return module.group(1), ports


def hops_of(ports):
    hops = []
    for first, second, first_side, second_side, ring in PAIRS:
        count = len(hops)
        for name in sorted(ports):
            forward = re.fullmatch(rf"link_{first_side}(\d+)_out", name)
            backward = re.fullmatch(rf"link_{second_side}(\d+)_out", name)
            field = re.fullmatch(r"ring_out_(\w+)", name)
            scan = re.fullmatch(r"scan_(ring_)?out", name)
            if forward:
                hops.append((f"{first}/{second}", "forward", first, name, second,
                             f"link_{second_side}{forward.group(1)}_in", "clk"))
            elif backward:
                hops.append((f"{first}/{second}", "backward", second, name, first,
                             f"link_{first_side}{backward.group(1)}_in", "clk"))
            elif ring and field:
                hops.append((f"{first}/{second}", "forward", first, name, second, f"ring_in_{field.group(1)}", "ring_clk"))
            elif ring and scan:
                hops.append((f"{first}/{second}", "forward", first, name, second, name.replace("_out", "_in"),
                             "ring_clk" if scan.group(1) else "clk"))
        if len(hops) == count:
            sys.exit(f"no link ports on the {first_side} and {second_side} edges")
    for pair, direction, source, output, target, partner, clock in hops:
        if partner not in ports:
            sys.exit(f"{output} has no partner {partner}")
        out_port, in_port = ports[output], ports[partner]
        if out_port[0] != "output" or in_port[0] != "input" or out_port[1:] != in_port[1:]:
            sys.exit(f"{output} and {partner} differ in direction or width")
    return hops


def bits(port):
    direction, msb, lsb = port
    if msb is None:
        return [""]
    return [f"[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


# Every single-bit input that no hop drives becomes a bus with one bit for
# each cluster, so that [get_ports clk] of the cluster's SDC finds all of
# them and each pin gets its own driving cell, as at the cluster's sign-off.
def wrapper(module, ports, hops):
    instances = sorted({name for pair in PAIRS for name in pair[:2]})
    shared = sorted(name for name, (direction, msb, lsb) in ports.items()
                    if direction == "input" and msb is None and not re.match(r"(link_|ring_in_|scan_ring_in)", name))
    driven = {(target, partner): f"{source}_{output}" for _, _, source, output, target, partner, _ in hops}
    lines = [f"module nx_chip_links ({', '.join(shared)});"]
    lines += [f"  input [{len(instances) - 1}:0] {name};" for name in shared]
    for index, instance in enumerate(instances):
        connections = []
        for name, (direction, msb, lsb) in sorted(ports.items()):
            width = "" if msb is None else f"[{msb}:{lsb}] "
            if name in shared:
                connections.append(f".{name}({name}[{index}])")
            elif direction == "output":
                lines.append(f"  wire {width}{instance}_{name};")
                connections.append(f".{name}({instance}_{name})")
            elif (instance, name) in driven:
                connections.append(f".{name}({driven[(instance, name)]})")
        lines.append(f"  {module} {instance} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Parasitics:
    def __init__(self, path):
        text = open(path).read()
        self.header = text[:text.index("*NAME_MAP")] if "*NAME_MAP" in text else text[:text.index("*D_NET")]
        names = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
        self.names = dict(line.split(" ", 1) for line in names.group(1).splitlines()) if names else {}
        self.numbers = {name: number for number, name in self.names.items()}
        self.text = text
        self.nets = {match.group(1): match.start() for match in re.finditer(r"^\*D_NET (\S+) ", text, re.M)}

    def net(self, port):
        key = self.numbers.get(port, port)
        if key not in self.nets:
            sys.exit(f"no parasitics of port net {port}")
        start = self.nets[key]
        return key, self.text[start:self.text.index("\n*END", start) + 5]

    def name(self, token):
        return self.names.get(token, token)


# One side of a hop net, renamed into the joined net: its port becomes node 0,
# its own nodes are offset, and instance pins take the cluster's path.
# Coupling capacitance to other nets is counted to ground.
def side(spef, port, instance, joined, offset):
    key, block = spef.net(port)
    connections, caps, resistors = [], {}, []
    highest = 0

    def node(token):
        nonlocal highest
        if spef.name(token) == port:
            return f"{joined}:0"
        head, _, tail = token.rpartition(":")
        if head == key:
            highest = max(highest, int(tail))
            return f"{joined}:{offset + int(tail)}"
        return f"{instance}/{spef.name(head)}:{tail}"

    section = None
    for line in block.splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] == "*I":
            head, _, pin = fields[1].rpartition(":")
            connections.append(f"*I {instance}/{spef.name(head)}:{pin} {fields[2]}")
        elif section == "*CAP":
            name = node(fields[1])
            caps[name] = caps.get(name, 0.0) + float(fields[-1])
        elif section == "*RES":
            resistors.append((node(fields[1]), node(fields[2]), fields[3]))
    return connections, caps, resistors, highest


def joined_parasitics(spef, hops, ports):
    blocks = []
    for _, _, source, output, target, partner, _ in hops:
        for bit in bits(ports[output]):
            joined = f"{source}_{output}{bit}"
            out_conn, out_caps, out_res, highest = side(spef, output + bit, source, joined, 0)
            in_conn, in_caps, in_res, _ = side(spef, partner + bit, target, joined, highest + 1)
            caps = dict(out_caps)
            for name, value in in_caps.items():
                caps[name] = caps.get(name, 0.0) + value
            lines = [f"*D_NET {joined} {sum(caps.values()):g}", "*CONN"] + out_conn + in_conn + ["*CAP"]
            lines += [f"{index} {name} {value:g}" for index, (name, value) in enumerate(caps.items(), 1)]
            lines += ["*RES"] + [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(out_res + in_res, 1)]
            blocks.append("\n".join(lines + ["*END", ""]))
    header = re.sub(r'^\*DESIGN .*$', '*DESIGN "nx_chip_links"', spef.header, flags=re.M)
    return header + "\n" + "\n".join(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    module, ports = read_ports(arguments.netlist)
    hops = hops_of(ports)
    with open(f"{arguments.out}/nx_chip_links.v", "w") as verilog:
        verilog.write(wrapper(module, ports, hops))
    with open(f"{arguments.out}/nx_chip_links.spef", "w") as parasitics:
        parasitics.write(joined_parasitics(Parasitics(arguments.spef), hops, ports))
    with open(f"{arguments.out}/hops.tsv", "w") as table:
        table.write("pair\tdirection\tfrom\toutput\tto\tinput\tclock\tbits\n")
        for hop in hops:
            table.write("\t".join(hop) + "\t" + " ".join(bits(ports[hop[3]])) + "\n")
    print(f"{len(hops)} hops, {sum(len(bits(ports[hop[3]])) for hop in hops)} nets joined across the abutment")


if __name__ == "__main__":
    main()
