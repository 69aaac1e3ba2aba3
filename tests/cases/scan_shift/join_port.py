import re
import sys

# The output port is joined by an assign to the net ahead of the buffer that
# drives it, as a stitch that renamed the end flop's net used to leave it.
source, target, port = sys.argv[1:4]
text = open(source).read()
escaped = re.escape(port)
driver = re.search(r"\n\s*\w+\s+(\\\S+\s|\S+)\s*\(([^;]*?)\.Y\(\s*" + escaped + r"\s*\)([^;]*?)\);", text, re.S)
if not driver:
    sys.exit(f"{source}: no cell drives {port} from its Y pin")
inner = re.search(r"\.A\(\s*(\\\S+\s|[^()\s]+)\s*\)", driver.group(2) + driver.group(3))
if not inner:
    sys.exit(f"{source}: the driver of {port} has no A pin")
end = text.rindex("endmodule")
text = text[:end] + f" assign {port} = {inner.group(1).strip()} ;\n" + text[end:]
open(target, "w").write(text)
print(f"{port}: joined to {inner.group(1).strip()}")
