import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"(\n    - " + re.escape(instance) + r" \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\w+)", re.S)
found = pattern.search(text)
if found is None:
    sys.exit(f"instance {instance} not found in {source}")
turned = "N" if found.group(2) != "N" else "S"
text = text[:found.start(2)] + turned + text[found.end(2):]
open(target, "w").write(text)
print(f"{instance} turned from {found.group(2)} to {turned} in {target}")
