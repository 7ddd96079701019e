#!/usr/bin/env python3
"""Prints the Liberty views' arcs that the integration notes give: the clock tree paths of clk and pclk, the setup
and hold of the shape input's registered pins, and the clock-to-output of s_axis_tready at one load. It reads the
views that make views writes and uses the Liberty reader of check_views.py."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

VIEWS = check_views.VIEWS
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SHAPE_INPUTS = re.compile(r"s_axis_t(valid|data|user|last)(\[\d+\])?$")
READY = "s_axis_tready"
LOAD = 5.76  # fF, an index point of the views' output-load tables


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def numbers(group, attribute):
    rows = group.attributes.get(attribute, [])
    return [float(value) for row in rows for part in row for value in part.split(",") if value.strip()]


def templates(library):
    found = {}
    for kind in ("lu_table_template", "output_current_template"):
        for template in library.children(kind):
            found[template.arguments[0]] = template
    return found


def values_at_load(table, template_by_name):
    index = numbers(table, "index_1")
    if not index and table.arguments and table.arguments[0] in template_by_name:
        index = numbers(template_by_name[table.arguments[0]], "index_1")
    values = check_views.table_values(table)
    if not index or len(values) != len(index):
        fail(f"table {table.kind} has {len(values)} values for {len(index)} load points")
    matches = [position for position, load in enumerate(index) if abs(load - LOAD) < 1e-6]
    if not matches:
        fail(f"no load point at {LOAD} fF in {index}")
    return values[matches[0]]


def corner_row(corner):
    name = f"{check_views.DESIGN}_{corner}.lib"
    library = check_views.parse_liberty(check_views.read(name), name)
    cells = {cell.arguments[0]: cell for cell in library.children("cell")}
    if check_views.DESIGN not in cells:
        fail(f"{name} has no cell {check_views.DESIGN}")
    pins = check_views.liberty_pins(cells[check_views.DESIGN])
    template_by_name = templates(library)

    tree = {}
    for clock in sorted(check_views.CLOCKS):
        if clock not in pins:
            fail(f"{name} has no pin {clock}")
        for timing in pins[clock].children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [value for table in timing.children("cell_rise") for value in check_views.table_values(table)]
                if values:
                    tree[(clock, kind)] = values[0]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in tree:
                fail(f"{name} pin {clock} has no rising {kind}")

    constraints = {"setup_rising": [], "hold_rising": []}
    shape_pins = [pin for pin in pins if SHAPE_INPUTS.match(pin)]
    if not shape_pins:
        fail(f"{name} has no shape input pin")
    for pin in shape_pins:
        for timing in pins[pin].children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in constraints and timing.attributes.get("related_pin") == "clk":
                for table in timing.children("rise_constraint") + timing.children("fall_constraint"):
                    constraints[kind].extend(check_views.table_values(table))
    for kind, values in constraints.items():
        if not values:
            fail(f"{name}: no {kind} arc of the shape input")

    if READY not in pins:
        fail(f"{name} has no pin {READY}")
    ready = []
    for timing in pins[READY].children("timing"):
        if timing.attributes.get("timing_type") == "rising_edge" and timing.attributes.get("related_pin") == "clk":
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                ready.append(values_at_load(table, template_by_name))
    if not ready:
        fail(f"{name}: no clock-to-output arc of {READY}")
    return tree, constraints, ready, len(shape_pins)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def main():
    print(f"views {VIEWS}; times in ps")
    print(f"{'corner':6} {'clock tree min/max clk':>24} {'pclk':>16} | {'shape setup':>18} {'shape hold':>18} "
          f"| {READY} at {LOAD} fF")
    for corner, label in CORNERS.items():
        tree, constraints, ready, count = corner_row(corner)
        print(f"{label:6} {tree[('clk', 'min_clock_tree_path')]:>11.1f} / {tree[('clk', 'max_clock_tree_path')]:<10.1f} "
              f"{tree[('pclk', 'min_clock_tree_path')]:>7.1f} / {tree[('pclk', 'max_clock_tree_path')]:<6.1f} | "
              f"{span(constraints['setup_rising']):>18} {span(constraints['hold_rising']):>18} | {span(ready)}"
              f"   ({count} shape pins)")


if __name__ == "__main__":
    main()
