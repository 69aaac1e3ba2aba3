import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
section = text[start:end]
entry = re.search(r"\n    - " + re.escape(pin) + r" \+ NET .*?;", section, re.S)
if entry is None:
    sys.exit(f"pin {pin} not found in {source}")
moved = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", r"+ \1 ( \2 0 ) S", entry.group(0))
if moved == entry.group(0):
    sys.exit(f"pin {pin} has no placement in {source}")
section = section.replace(entry.group(0), moved)
open(target, "w").write(text[:start] + section + text[end:])
print(f"{pin} moved to the south edge in {target}")
