import re
import sys

# The resistors of one port net are scaled up, as if its output buffer sat far
# from the pin, so that the hop through that port misses setup.
source, target, port, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
number = port
names = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
for line in names.group(1).splitlines() if names else []:
    key, _, name = line.partition(" ")
    if name.strip() == port:
        number = key
block = re.search(rf"^\*D_NET {re.escape(number)} .*?^\*END$", text, re.S | re.M)
if block is None:
    sys.exit(f"{source}: no net {port}")
head, _, resistors = block.group(0).partition("*RES\n")
lines = []
for line in resistors.splitlines():
    fields = line.split()
    if len(fields) == 4:
        fields[3] = f"{float(fields[3]) * factor:g}"
    lines.append(" ".join(fields) if len(fields) == 4 else line)
open(target, "w").write(text[:block.start()] + head + "*RES\n" + "\n".join(lines) + text[block.end():])
print(f"{port}: resistance scaled by {factor:g}")
