import json
import random
import re
import sys

CHAINS = 16
WALK_WINDOW = 48
SEED = 20231
MISSING_LIMIT = 0.05      # of the scan flops, absent from the reference netlist
USAGE = """usage:
    scan_vectors.py prepare CHAIN_TABLE REFERENCE FOLDER   writes stimulus.txt, deposit.vh, readout.vh, plan.json
    scan_vectors.py judge FOLDER                           compares record.txt and reference.txt with the plan"""


def read_table(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split(maxsplit=2)
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                sys.exit(f"FAIL: {path} line {number} is not 'chain kind name': {line.rstrip()}")
            index, kind, name = int(fields[0]), fields[1], fields[2].strip()
            if kind not in ("flop", "lockup", "buffer", "inverter"):
                sys.exit(f"FAIL: {path} line {number} has an unknown kind {kind}")
            chains[index].append((kind, name))
    for index, elements in enumerate(chains):
        if not any(kind == "flop" for kind, _ in elements):
            sys.exit(f"FAIL: chain {index} is missing from {path}")
    return chains


def chain_plan(elements):
    """Flops in order from scan_in, each with the inversions from scan_in to its QN and from its QN to scan_out."""
    flops = []
    inversions = 0
    for kind, name in elements:
        if kind in ("flop", "inverter"):
            inversions += 1
        if kind == "flop":
            flops.append({"name": name, "to_q": inversions})
    for flop in flops:
        flop["to_out"] = inversions - flop["to_q"]
    return {"flops": flops, "parity": inversions % 2}


def reference_registers(path):
    """Flat name and master of every register in a hierarchical netlist from Yosys."""
    with open(path) as source:
        text = source.read()
    identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    instance = re.compile(r"^\s*" + identifier + r"\s+" + identifier + r"\s*\(", re.M)
    modules = {}
    for match in re.finditer(r"^module\s+" + identifier + r".*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        modules[match.group(1).lstrip("\\")] = [
            (master.lstrip("\\"), name.lstrip("\\")) for master, name in instance.findall(body) if master != "module"]
    if "acacia_mpr" not in modules:
        sys.exit(f"FAIL: no module acacia_mpr in {path}")
    registers = {}
    pending = [("acacia_mpr", "")]
    while pending:
        module, prefix = pending.pop()
        for master, name in modules[module]:
            if master in modules:
                pending.append((master, prefix + name + "/"))
            elif re.match(r"(DFF|SDF)", master):
                registers[prefix + name] = master
    return registers


def state_of(master):
    """State variable of a register model and whether it holds the inverse of QN."""
    if re.match(r"(DFF[HL]QN|SDF[HL])", master):
        return "IQN", False
    if re.match(r"DFF[HL]Qx", master):
        return "IQ", True
    sys.exit(f"FAIL: no rule for the state of {master} in the reference netlist")


def hierarchical(name):
    """Reference path of a flat instance name, one escaped identifier per level."""
    parts = []
    for part in name.split("/"):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return "dut." + ".".join(parts)


def prepare(table_path, reference_path, folder):
    chains = [chain_plan(elements) for elements in read_table(table_path)]
    registers = reference_registers(reference_path)
    longest = max(len(chain["flops"]) for chain in chains)
    rng = random.Random(SEED)

    # Shift: 0011 repeated, shifted by the chain number, then one walking 1 at a place of its own per chain, then
    # zeros until the walk has left the longest chain.
    shift_cycles = longest + WALK_WINDOW + longest
    shift = []
    for index in range(CHAINS):
        bits = [((cycle + index) >> 1) & 1 for cycle in range(longest)]
        bits += [1 if offset == 2 * index + 1 else 0 for offset in range(WALK_WINDOW)]
        bits += [0] * longest
        shift.append(bits)

    # Capture: a random state is shifted in, one functional clock follows, and the state is shifted out.
    for chain in chains:
        for flop in chain["flops"]:
            flop["load"] = rng.randint(0, 1)
    load = []
    for chain in chains:
        bits = [0] * longest
        for position, flop in enumerate(chain["flops"], 1):
            bits[longest - position] = flop["load"] ^ (flop["to_q"] & 1)
        load.append(bits)

    with open(f"{folder}/stimulus.txt", "w") as stimulus:
        for cycle in range(shift_cycles):
            stimulus.write("1 %04x\n" % word(shift, cycle))
        for cycle in range(longest):
            stimulus.write("1 %04x\n" % word(load, cycle))
        stimulus.write("0 0000\n")
        for cycle in range(longest):
            stimulus.write("1 0000\n")

    # Scan flops that the reference lacks are compared with nothing, and reference registers that no chain loads
    # stay unknown there, which masks what they feed.
    missing = 0
    with open(f"{folder}/deposit.vh", "w") as deposit, open(f"{folder}/readout.vh", "w") as readout:
        for chain in chains:
            for flop in chain["flops"]:
                if flop["name"] not in registers:
                    missing += 1
                    readout.write("    $fwrite(record, \"absent\\n\");\n")
                    continue
                state, inverse = state_of(registers[flop["name"]])
                path = hierarchical(flop["name"]) + "." + state
                deposit.write(f"    {path} = 1'b{flop['load'] ^ inverse};\n")
                readout.write(f"    $fwrite(record, \"%b\\n\", {'~' if inverse else ''}{path});\n")
    flop_count = sum(len(chain["flops"]) for chain in chains)
    print(f"scan flops absent from the reference: {missing} of {flop_count}, reference registers without a "
          f"scan flop: {len(registers) - (flop_count - missing)}")
    if missing > MISSING_LIMIT * flop_count:
        sys.exit(f"FAIL: {missing} scan flops are absent from {reference_path}, more than "
                 f"{MISSING_LIMIT:.0%}")

    plan = {"chains": chains, "shift_cycles": shift_cycles, "longest": longest, "shift": shift}
    with open(f"{folder}/plan.json", "w") as output:
        json.dump(plan, output)
    print(f"chains of {min(len(c['flops']) for c in chains)} to {longest} flops, "
          f"{len(read_lines(f'{folder}/stimulus.txt'))} cycles")


def word(streams, cycle):
    return sum(streams[index][cycle] << index for index in range(CHAINS))


def read_lines(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip()]


def bit_of(word_text, index):
    """Bit of a hex word as printed by the simulator; x or z in its digit gives None."""
    digit = word_text[len(word_text) - 1 - index // 4]
    if digit.lower() in "xz":
        return None
    return (int(digit, 16) >> (index % 4)) & 1


def judge(folder):
    with open(f"{folder}/plan.json") as source:
        plan = json.load(source)
    chains = plan["chains"]
    longest = plan["longest"]
    shift_cycles = plan["shift_cycles"]
    record = read_lines(f"{folder}/record.txt")
    expected_cycles = shift_cycles + 2 * longest + 1
    if len(record) != expected_cycles or any(not re.fullmatch(r"[0-9a-fA-FxXzZ]{4}", word) for word in record):
        print(f"FAIL: record.txt holds {len(record)} words, expected {expected_cycles} of four hex digits")
        return 1
    failures = 0

    # SHIFT
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        bad = []
        for cycle in range(length, shift_cycles):
            want = plan["shift"][index][cycle - length] ^ chain["parity"]
            got = bit_of(record[cycle], index)
            if got != want:
                bad.append((cycle, want, "x" if got is None else got))
        if bad:
            failures += 1
            cycle, want, got = bad[0]
            print(f"FAIL: shift chain {index} ({length} flops): {len(bad)} mismatches, first in cycle {cycle}, "
                  f"scan_out[{index}] = {got}, expected {want}")
    print(f"shift: {CHAINS} chains, {shift_cycles} cycles, {CHAINS - failures} chains clean")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")

    # CAPTURE
    reference = read_lines(f"{folder}/reference.txt")
    flop_count = sum(len(chain["flops"]) for chain in chains)
    if len(reference) != flop_count or any(value not in ("0", "1", "x", "z", "absent") for value in reference):
        print(f"FAIL: reference.txt holds {len(reference)} values, expected {flop_count} of 0, 1, x, z or absent")
        print("SCAN CAPTURE FAIL")
        return 1
    unload = shift_cycles + longest + 1
    position = 0
    compared = masked = changed = 0
    mismatches = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        for number, flop in enumerate(chain["flops"], 1):
            expected = reference[position]
            position += 1
            got = bit_of(record[unload + length - number], index)
            if got is not None:
                got ^= flop["to_out"] & 1
            if expected in ("x", "z", "absent"):
                masked += 1
                continue
            compared += 1
            changed += int(expected) != flop["load"]
            if got is None or got != int(expected):
                mismatches.append((flop["name"], expected, "x" if got is None else got))
    for name, expected, got in mismatches[:10]:
        print(f"FAIL: capture {name}: {got}, reference {expected}")
    print(f"capture: {compared} registers compared, {changed} of them changed by the clock, {masked} masked "
          f"(unknown or absent in the reference), {len(mismatches)} mismatches")
    if mismatches or compared == 0:
        print("SCAN CAPTURE FAIL")
        return 1
    print("SCAN CAPTURE PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2]))
    else:
        sys.exit(USAGE)
