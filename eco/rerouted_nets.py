#!/usr/bin/env python3
"""Lists the nets whose wires differ between two DEFs of one block.

usage: python3 eco/rerouted_nets.py BEFORE.def AFTER.def [CHANGED.txt]

CHANGED.txt names the nets that the change itself rewired, one a line; the nets that the router changed besides
them are then listed apart. Special nets are compared too.
"""
import re
import sys


def net_wires(path):
    """Returns {net: routing text} for the NETS and SPECIALNETS sections of a DEF."""
    wires = {}
    section = None
    name = None
    text = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and name is None:
                name = (section, words[1])
                text = []
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if name is not None:
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    joined = " ".join(text)
                    routed = joined.find("+ ROUTED")
                    if routed < 0:
                        routed = joined.find("+ FIXED")
                    wires[name] = joined[routed:] if routed >= 0 else ""
                    name = None
    if not wires:
        sys.exit(f"FAIL: no NETS section in {path}")
    return wires


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    before = net_wires(sys.argv[1])
    after = net_wires(sys.argv[2])
    changed = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            changed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    differ = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    added = [key for key in differ if key not in before]
    removed = [key for key in differ if key not in after]
    print(f"nets in {sys.argv[1]}: {len(before)}, in {sys.argv[2]}: {len(after)}")
    print(f"nets whose wires differ: {len(differ)} ({len(added)} new, {len(removed)} gone)")
    for section, net in differ:
        mark = "changed by the ECO" if net in changed else "rerouted by the router alone"
        if not changed:
            mark = ""
        print(f"  {section:11s} {net:50s} {mark}".rstrip())
    if changed:
        alone = [net for section, net in differ if net not in changed]
        missing = sorted(changed - {net for section, net in differ})
        print(f"changed by the ECO: {len(changed)}, of which with new wires {len(changed) - len(missing)}")
        print(f"rerouted by the router alone: {len(alone)}")
        for net in missing:
            print(f"  changed but with release 1.1's wires: {net}")


if __name__ == "__main__":
    main()
