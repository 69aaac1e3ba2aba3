import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()
flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 3:
    sys.exit(f"{source}: too few scan flops to damage")

# si: the scan input of one flop is moved to the output of another, far along
# se: the scan enable of one flop is tied low, which the trace alone cannot see
victim = flops[len(flops) // 3]
pins = victim.group(2)
if mode == "si":
    donor = re.search(r"\.QN\(\s*(\\\S+\s|[^()]*?)\s*\)", flops[2 * len(flops) // 3].group(2)).group(1)
    pins = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda match: f".SI({donor})", pins)
elif mode == "se":
    pins = re.sub(r"\.SE\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SE(1'b0)", pins)
else:
    sys.exit(f"unknown damage {mode}")
text = text[:victim.start(2)] + pins + text[victim.end(2):]
open(target, "w").write(text)
print(f"{mode}: damaged {victim.group(1).strip()}")
