import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# internal power groups, matched by their braces
kept = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        sys.exit(f"unbalanced internal_power group in {source}")
    kept.append(text[position:match.start()])
    position = index + 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)

text, leakage = re.subn(r"(?<!default_)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
if removed == 0 or leakage != 1:
    sys.exit(f"{source}: {removed} internal_power groups and {leakage} cell leakage values found")
open(target, "w").write(text)
print(f"{target}: {removed} internal_power groups removed, leakage set to 0")
