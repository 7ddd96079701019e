# Deliberate test bug: the gate in front of D of ten ungated scan flops becomes its complement, so those flops capture the inverse.
import os
import re
import sys

path = os.environ.get("SCAN_NETLIST") or "build/flow/6_final.v"
with open(path) as source:
    text = source.read()

complements = {"AND2": "NAND2x1", "NAND2": "AND2x2", "OR2": "NOR2x1", "NOR2": "OR2x2",
               "XOR2": "XNOR2x1", "XNOR2": "XOR2x1", "INV": "BUFx2", "BUF": "INVx1"}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
drivers = {}
buffer_inputs = {}
flops = []
for match in instance.finditer(text):
    master, body = match.group(1), match.group(3)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if re.match(r"SDF[HL]", master) and "D" in pins and "CLK" in pins:
        flops.append((pins["D"], pins["CLK"]))
    elif "Y" in pins:
        drivers[pins["Y"]] = match
        if re.match(r"(BUF|INV|CKINV|HB)", master) and "A" in pins:
            buffer_inputs[pins["Y"]] = pins["A"]


# A flop behind a clock gate keeps its state in the capture cycle, so only flops whose clock reaches a port
# through buffers alone are taken.
def ungated(net):
    for _ in range(64):
        if net in ("clk", "pclk"):
            return True
        if net not in buffer_inputs:
            return False
        net = buffer_inputs[net]
    return False


data_nets = [data for data, clock in flops if ungated(clock)]

changed = []
step = max(1, len(data_nets) // 40)
for net in data_nets[::step] + data_nets:
    match = drivers.get(net)
    # A spare cell in use keeps its master, which the scan checks hold to the ECO's list
    if match is None or len(changed) == 10 or match.group(2).startswith("spare_"):
        continue
    found = re.fullmatch(r"([A-Z]+[0-9]?)x\w+_(ASAP7_75t_\w+)", match.group(1))
    if found and found.group(1) in complements and match.start() not in [start for start, _, _ in changed]:
        changed.append((match.start(), match.group(1), f"{complements[found.group(1)]}_{found.group(2)}"))
if len(changed) < 10:
    sys.exit(f"only {len(changed)} gates with a complement drive a scan flop's D in {path}")

for start, old, new in sorted(changed, reverse=True):
    offset = text.index(old, start)
    text = text[:offset] + new + text[offset + len(old):]
    print(f"{old} -> {new}")

with open(path, "w") as output:
    output.write(text)
