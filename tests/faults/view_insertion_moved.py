#!/usr/bin/env python3
"""Deliberate test bug: the clk pin's maximum insertion in the FF Liberty view is made 20 ps longer."""
import os
import re
import sys

path = os.path.join(os.environ.get("VIEWS_DIR", "build/flow/views"), "acacia_mpr_fast.lib")
with open(path) as handle:
    text = handle.read()
pin = text.find('pin("clk")')
arc = text.find("timing_type : max_clock_tree_path;", pin)
if pin < 0 or arc < 0:
    sys.exit(f"{path}: no maximum clock tree path on pin clk")
match = re.compile(r'values\("([-0-9.]+)"\)').search(text, arc)
if not match:
    sys.exit(f"{path}: no value after the maximum clock tree path")
moved = f'values("{float(match.group(1)) + 20.0:.5f}")'
text = text[:match.start()] + moved + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"{path}: clk maximum insertion {match.group(1)} -> {moved}")
