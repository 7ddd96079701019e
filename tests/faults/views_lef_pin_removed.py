# Deliberate test bug: the abstract loses its pin s_axis_tdata[0].
import os
import re

path = os.path.join(os.environ.get("VIEWS_DIR", "build/flow/views"), "acacia_mpr.lef")
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"^\s*PIN s_axis_tdata\[0\]\n.*?^\s*END s_axis_tdata\[0\]\n", "", text, flags=re.M | re.S)
if count != 1:
    raise SystemExit(f"{path}: pin s_axis_tdata[0] found {count} times")
with open(path, "w") as handle:
    handle.write(text)
