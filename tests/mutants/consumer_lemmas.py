#!/usr/bin/env python3
"""Writes the induction lemmas of consumer_env.sv: every register of the first copy equals the second's."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "scripts"))
import mutant_equiv  # noqa: E402

HARNESS = HERE / "consumer_env.sv"
BEGIN = "  // INDUCTION LEMMAS\n"
END = "`endif\n"

# The result word follows the peak while the result buffer is idle, so it is the one register that may differ.
EXCLUDED = {"u_sequencer.write_word", "u_sequencer.u_result_buffer.wdata"}


def register_nets(work):
    files, macros = mutant_equiv.design_files()
    blackboxes = "".join(f"--blackboxed-module {macro} " for macro in macros)
    netlist = work / "consumer.json"
    script = [
        f"read_slang -D PROPERTY_ONLY {blackboxes}--top consumer_env "
        + " ".join(str(f) for f in files + [HARNESS]),
        "hierarchy -top consumer_env",
        "proc",
        "flatten",
        "cutpoint -blackbox",
        "prep -top consumer_env",
        "memory_map",
        "opt_clean",
        f"write_json {netlist}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed:\n{result.stdout}{result.stderr}")

    module = json.loads(netlist.read_text())["modules"]["consumer_env"]
    outputs = set()
    for cell in module["cells"].values():
        if re.fullmatch(r"\$(a|s)?dffe?", cell["type"]):
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    names = []
    for name, net in module["netnames"].items():
        if not name.startswith("g_copy[0]."):
            continue
        local = name[len("g_copy[0]."):]
        if local in EXCLUDED or f"g_copy[1].{local}" not in module["netnames"]:
            continue
        if net["bits"] and all(isinstance(bit, int) and bit in outputs for bit in net["bits"]):
            names.append(local)
    return sorted(names)


def main():
    with tempfile.TemporaryDirectory() as work:
        names = register_nets(Path(work))
    if not names:
        sys.exit("no registers found in the first copy")

    text = HARNESS.read_text()
    start = text.index(BEGIN)
    block_start = text.index("  always_comb begin\n", start)
    block_end = text.index("  end\n" + END, block_start)
    fixed = [line for line in text[block_start:block_end].splitlines(keepends=True)
             if "== division);" in line]
    lines = ["  always_comb begin\n"] + fixed
    lines += [f"    assert (g_copy[0].{name} == g_copy[1].{name});\n" for name in names]
    HARNESS.write_text(text[:block_start] + "".join(lines) + text[block_end:])
    print(f"{len(names)} register lemmas written to {HARNESS.name}")


if __name__ == "__main__":
    main()
