# Deliberate test bug: one scan flop's SE is taken from a tie-low cell, so that flop loads D while the chain shifts.
import os
import re
import sys

path = os.environ.get("SCAN_NETLIST") or "build/flow/6_final.v"
with open(path) as source:
    text = source.read()

tie = re.search(r"^\s*TIELO\w+\s+(?:\\\S+|\w+)\s*\(\s*\.L\(([^()]*)\)\s*\);", text, re.M)
if not tie:
    sys.exit(f"no tie-low cell in {path}")
low = tie.group(1)

instance = re.compile(r"^(\s*SDF[HL]\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.S | re.M)
flops = list(instance.finditer(text))
if not flops:
    sys.exit(f"no scan flop in {path}")
match = flops[len(flops) // 2]
body = re.sub(r"\.SE\([^()]*\)", lambda _: ".SE(" + low + ")", match.group(2))
text = text[:match.start(2)] + body + text[match.end(2):]
print("SE tied low:", match.group(1).split()[1])

with open(path, "w") as output:
    output.write(text)
