import re
import sys

# The coupling capacitance of one net is scaled, on its own side and on the
# side of each neighbour, as if the net ran beside a busy bus for its whole
# length. Its ground capacitance stays, so that the net's share of coupling
# grows. The net is named, or given by a pin that it loads (instance/pin).
source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
numbers = {}
names = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
for line in names.group(1).splitlines() if names else []:
    key, _, name = line.partition(" ")
    numbers[name.strip()] = key

if net in numbers:
    number = numbers[net]
elif "/" in net:
    instance, _, pin = net.rpartition("/")
    load = f"{numbers.get(instance, instance)}:{pin}"
    found = re.search(rf"^\*D_NET (\S+) [^\n]*\n\*CONN\n(?:\*[IP] [^\n]*\n)*?\*I {re.escape(load)} I ", text, re.M)
    if found is None:
        sys.exit(f"{source}: no net loads {net}")
    number = found.group(1)
else:
    number = net
block = re.search(rf"^\*D_NET {re.escape(number)} .*?^\*END$", text, re.S | re.M)
if block is None:
    sys.exit(f"{source}: no net {net}")
nodes = set(re.findall(r"^\*[IP] (\S+) ", block.group(0), re.M))


def ours(node):
    return node in nodes or node == number or node.startswith(number + ":")


scaled = 0
added = 0.0
lines = []
header = None
section = None
for line in text.split("\n"):
    fields = line.split()
    if line.startswith("*D_NET "):
        section = None
        owner = fields[1]
        if owner == number:
            header = len(lines)
    elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
        section = fields[0]
    elif section == "*CAP" and len(fields) == 4 and (ours(fields[1]) or ours(fields[2])):
        value = float(fields[3])
        fields[3] = f"{value * factor:g}"
        line = " ".join(fields)
        scaled += 1
        if owner == number:
            added += value * (factor - 1)
    lines.append(line)
if not scaled:
    sys.exit(f"{source}: {net} has no coupling capacitance")
fields = lines[header].split()
lines[header] = f"*D_NET {fields[1]} {float(fields[2]) + added:g}"
open(target, "w").write("\n".join(lines))
print(f"{net} (net {number}): {scaled} coupling capacitances scaled by {factor:g}")
