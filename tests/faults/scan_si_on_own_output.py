# Deliberate test bug: one scan flop's SI goes back to its own QN, as before stitching, which cuts its chain.
import os
import re
import sys

path = os.environ.get("SCAN_NETLIST") or "build/flow/6_final.v"
with open(path) as source:
    text = source.read()

instance = re.compile(r"^(\s*SDF[HL]\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.S | re.M)
for match in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if "QN" in pins and "SI" in pins and "scan_in" not in pins["SI"] and pins["SI"] != pins["QN"]:
        body = re.sub(r"\.SI\([^()]*\)", lambda _: ".SI(" + pins["QN"] + ")", match.group(2))
        text = text[:match.start(2)] + body + text[match.end(2):]
        print("SI on own QN:", match.group(1).split()[1])
        break
else:
    sys.exit(f"no stitched scan flop in {path}")

with open(path, "w") as output:
    output.write(text)
