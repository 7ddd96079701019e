#!/usr/bin/env python3
"""Checks that the interface that the SoC reads has not moved from release 1.0 (run 13, runs/r13_release.rst):
the mean clock latency of the clk and pclk port registers at SS and FF, read from the clock report of each corner
(make clock-report writes build/flow/reports/clock_latency_CORNER.rpt), and in the table of scripts/view_arcs.py
the clk and pclk maximum insertion and the ends of every setup, hold and clock-to-output range, read from the
views. Each must lie within 10 ps of run 13's. The minimum insertion is printed, not judged."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_arcs  # noqa: E402

REPORTS = os.environ.get("INTERFACE_REPORTS", "build/flow/reports")
TOLERANCE = 10.0  # ps

# Run 13 (release 1.0): underated mean latency of the port registers (ps).
LATENCY = {("slow", "clk"): 333.8, ("fast", "clk"): 204.3, ("slow", "pclk"): 342.1, ("fast", "pclk"): 196.3}
# Run 13's view_arcs.py table (ps): clk and pclk maximum insertion, and the ranges of the shape input's setup and
# hold and of s_axis_tready's clock to output.
ARCS = {
    "slow": {"clk max insertion": 330.8, "pclk max insertion": 310.0, "shape setup": (-169.0, -137.5),
             "shape hold": (166.7, 201.6), "tready clock to output": (453.1, 462.0)},
    "typical": {"clk max insertion": 255.1, "pclk max insertion": 232.9, "shape setup": (-137.1, -114.2),
                "shape hold": (133.5, 158.4), "tready clock to output": (335.1, 337.1)},
    "fast": {"clk max insertion": 216.3, "pclk max insertion": 188.3, "shape setup": (-115.7, -98.7),
             "shape hold": (113.5, 135.7), "tready clock to output": (265.5, 265.5)},
}

failures = []


def judge(label, value, reference):
    difference = value - reference
    verdict = "ok" if abs(difference) <= TOLERANCE else "MOVED"
    print(f"  {label:42} {value:8.1f}  run 13 {reference:8.1f}  {difference:+6.1f}  {verdict}")
    if verdict != "ok":
        failures.append(f"{label} {value:.1f} ps, run 13 {reference:.1f} ps")


def port_latency(corner, clock):
    path = os.path.join(REPORTS, f"clock_latency_{corner}.rpt")
    if not os.path.exists(path):
        print(f"FAIL: {path} not found")
        sys.exit(1)
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"{clock} port registers "):
                fields = [float(value) for value in re.findall(r"-?\d+\.\d+|\d+", line[len(f"{clock} port registers"):])]
                if len(fields) != 11:
                    print(f"FAIL: {path}: unparsed row: {line.strip()}")
                    sys.exit(1)
                return fields[8]  # the underated mean
    print(f"FAIL: {path} has no row for the {clock} port registers")
    sys.exit(1)


def main():
    print("port registers, underated mean latency (ps)")
    for (corner, clock), reference in LATENCY.items():
        judge(f"{clock} port registers at {view_arcs.CORNERS[corner]}", port_latency(corner, clock), reference)
    for corner, reference in ARCS.items():
        tree, constraints, ready, count = view_arcs.corner_row(corner)
        label = view_arcs.CORNERS[corner]
        print(f"{label} view arcs ({count} shape pins); clk min insertion {tree[('clk', 'min_clock_tree_path')]:.1f},"
              f" pclk min insertion {tree[('pclk', 'min_clock_tree_path')]:.1f} (not judged)")
        judge(f"clk max insertion at {label}", tree[("clk", "max_clock_tree_path")], reference["clk max insertion"])
        judge(f"pclk max insertion at {label}", tree[("pclk", "max_clock_tree_path")], reference["pclk max insertion"])
        for name, values in (("shape setup", constraints["setup_rising"]), ("shape hold", constraints["hold_rising"]),
                             ("tready clock to output", ready)):
            low, high = reference[name]
            judge(f"{name} at {label}, least", min(values), low)
            judge(f"{name} at {label}, most", max(values), high)
    if failures:
        for failure in failures:
            print(f"FAIL: moved more than {TOLERANCE:.0f} ps: {failure}")
        print("CHECK INTERFACE FAIL")
        sys.exit(1)
    print("CHECK INTERFACE PASS")


if __name__ == "__main__":
    main()
