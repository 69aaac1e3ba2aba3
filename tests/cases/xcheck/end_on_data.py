import re
import sys

# The cell that drives the output port is fed from the inverted output of a
# register file flop, which no reset clears, as if the chain ended there.
source, target, port = sys.argv[1:4]
text = open(source).read()
escaped = re.escape(port)
driver = re.search(r"\n\s*\w+\s+(\\\S+\s|\S+)\s*\(([^;]*?)\.Y\(\s*" + escaped + r"\s*\)([^;]*?)\);", text, re.S)
if not driver:
    sys.exit(f"{source}: no cell drives {port} from its Y pin")
flop = re.search(r"\n\s*SDFH\w+\s+\\?u_regfile\S*\s*\(([^;]*?)\);", text, re.S)
data = flop and re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", flop.group(1))
if not data:
    sys.exit(f"{source}: no register file flop with a QN net")
body = re.sub(r"\.A\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".A({data.group(1).strip()} )", driver.group(0), count=1)
open(target, "w").write(text[:driver.start()] + body + text[driver.end():])
print(f"{port}: driven from {data.group(1).strip()}")
