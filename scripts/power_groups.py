#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power (power/instances.tsv of the power check): the clock tree (the tree
builder's buffers, its dummy loads and delay buffers, the flow's root delay buffers and SRAM clock taps), clock
gates, registers, hold cells, spare cells, fill and tap cells, SRAMs and the other (combinational) cells, with
counts and the standard cells' total. The SRAMs' row is their Liberty power only; sign-off's power_mw adds the limits' macro power to it.
Usage: power_groups.py INSTANCES_TSV"""
import csv
import re
import sys

HOLD = re.compile(r"^hold([0-9]+|_eco_?[0-9]*|_(cts|groute|eco)_[0-9]+|_final_?[0-9]*)$")
# The tree builder names its cells after the nets that they drive, which may hold a hierarchy divider.
TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_)|(^|/)((clk|pclk)_delay_\d+|.*_clock_tap)$")
GROUPS = ["clock tree", "clock gates", "registers", "hold cells", "spare cells", "combinational", "fill and taps",
          "SRAMs"]


def group_of(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance.startswith("spare_"):
        return "spare cells"
    if HOLD.match(leaf):
        return "hold cells"
    if TREE.search(instance):
        return "clock tree"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    return "combinational"


def main(path):
    totals = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no instance")
    for row in rows:
        entry = totals[group_of(row["instance"], row["cell"])]
        entry[0] += 1
        entry[1] += float(row["internal_w"]) * 1e3
        entry[2] += float(row["switching_w"]) * 1e3
        entry[3] += float(row["leakage_w"]) * 1e3
    print(f"{'group':16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    standard = 0.0
    for group in GROUPS:
        count, internal, switching, leakage = totals[group]
        total = internal + switching + leakage
        if group != "SRAMs":
            standard += total
        print(f"{group:16} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:9.3f}")
    print(f"{'standard cells':16} {sum(totals[g][0] for g in GROUPS if g != 'SRAMs'):7d} {'':9} {'':9} {'':8} {standard:9.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
