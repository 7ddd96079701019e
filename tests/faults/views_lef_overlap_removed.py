# Deliberate test bug: the abstract loses its OVERLAP shapes, so the top sees a rectangle over the notch.
import os
import re

path = os.path.join(os.environ.get("VIEWS_DIR", "build/flow/views"), "acacia_mpr.lef")
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"^\s*LAYER OVERLAP ;\n(?:\s*(?:RECT|POLYGON)\s[^\n]*\n)+", "", text, flags=re.M)
if count != 1:
    raise SystemExit(f"{path}: OVERLAP layer found {count} times")
with open(path, "w") as handle:
    handle.write(text)
