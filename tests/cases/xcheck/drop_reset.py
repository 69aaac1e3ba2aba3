import re
import sys

# The reset branch of one register is made dead: "if (!rst_n)" becomes
# "if (1'b0)" at the given occurrence of the file, counted from 1.
source, target, occurrence = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
found = list(re.finditer(r"if\s*\(\s*!\s*(ring_)?rst_n\s*\)", text))
if occurrence > len(found):
    sys.exit(f"{source}: only {len(found)} reset branches")
match = found[occurrence - 1]
open(target, "w").write(text[:match.start()] + "if (1'b0)" + text[match.end():])
line = text.count("\n", 0, match.start()) + 1
print(f"{source}:{line}: reset branch removed")
