#!/usr/bin/env python3
"""Writes release 1.2's synthesis reference: release 1.1's synthesized netlist with the modules of the changed RTL
taken from a synthesis of the patched RTL.

usage: python3 eco/merge_synth.py RELEASE_1_1.v PATCHED.v OUT.v
"""
import re
import sys

# The modules that eco/rtl.patch changes, as the hierarchical synthesis names them
CHANGED = ("acacia_mpr", "\\mpr_apb_regs$acacia_mpr.u_apb_regs", "\\mpr_input_queue$acacia_mpr.u_input_queue")


def modules(path):
    """Returns the file's modules as {name: text}, in their order."""
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            # The attributes above a module line belong to the module
            if name is None and line.startswith("module "):
                name = re.split(r"[\s(]", line[len("module "):], maxsplit=1)[0]
            lines.append(line)
            if name is not None and line.startswith("endmodule"):
                if name in found:
                    sys.exit(f"FAIL: module {name} twice in {path}")
                found[name] = "".join(lines)
                name = None
                lines = []
    if name is not None or not found:
        sys.exit(f"FAIL: {path} holds no complete module")
    return found


def ports(text):
    start = text.index("\nmodule ") if not text.startswith("module ") else 0
    header = text[start:text.index(");", start) + 2]
    return re.sub(r"\s+", " ", header)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    released = modules(sys.argv[1])
    patched = modules(sys.argv[2])
    if set(released) != set(patched):
        sys.exit(f"FAIL: the two netlists hold other modules: {sorted(set(released) ^ set(patched))[:5]}")
    for name in CHANGED:
        if name not in released:
            sys.exit(f"FAIL: no module {name}")

    # An unchanged module keeps its ports, or the merged netlist would not link
    for name in released:
        if name not in CHANGED and ports(released[name]) != ports(patched[name]):
            sys.exit(f"FAIL: the ports of unchanged module {name} differ")

    with open(sys.argv[3], "w") as out:
        for name in released:
            out.write(patched[name] if name in CHANGED else released[name])
    kept = len(released) - len(CHANGED)
    print(f"{sys.argv[3]}: {len(CHANGED)} modules from {sys.argv[2]}, {kept} from {sys.argv[1]}")


if __name__ == "__main__":
    main()
