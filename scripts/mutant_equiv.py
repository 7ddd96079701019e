#!/usr/bin/env python3
"""Proves a mutated RTL module sequentially equivalent to the original, or finds a difference."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tests" / "xcheck" / "icg_cell.sv"


def undecided(reason):
    print(f"UNDECIDED: {reason}")
    sys.exit(2)


def descendants(pid):
    table = subprocess.run(["ps", "-eo", "pid=,ppid="], capture_output=True, text=True).stdout
    children = {}
    for line in table.splitlines():
        child, parent = (int(word) for word in line.split())
        children.setdefault(parent, []).append(child)
    found = []
    pending = [pid]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def run(command, log, cwd, timeout):
    # On a time-out the tool and every process below it are stopped by id,
    # because sby starts its solvers in process groups of their own.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            for pid in [process.pid] + descendants(process.pid):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            process.wait()
            return None


# DESIGN FILES
def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    macros = design.get("macros") or []
    files = [ROOT / name for name in design["files"]]
    files += [ROOT / "rtl" / "macros" / f"{macro}.sv" for macro in macros]
    files.append(ICG_MODEL)
    for file in files:
        if not file.is_file():
            undecided(f"design file {file} missing")
    return files, macros


def module_names(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


# MUTANT
def mutated_files(mutant, files, work):
    if mutant.suffix in (".patch", ".diff"):
        targets = re.findall(r"^\+\+\+ (?:b/)?(\S+)", mutant.read_text(), flags=re.M)
        if len(targets) != 1:
            undecided(f"{mutant} changes {len(targets)} files, not one")
        target = ROOT / targets[0]
        if target not in files:
            undecided(f"{mutant} changes {targets[0]}, which is not a design file")
        tree = work / "tree"
        copy = tree / targets[0]
        copy.parent.mkdir(parents=True)
        shutil.copy(target, copy)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-i", str(mutant.resolve())],
                                cwd=tree, capture_output=True, text=True)
        if result.returncode != 0 or list(tree.rglob("*.rej")):
            undecided(f"{mutant} does not apply to {targets[0]}: {result.stdout.strip()}")
    else:
        matches = [file for file in files if file.name == mutant.name]
        if len(matches) != 1:
            undecided(f"{mutant.name} names no single design file")
        target = matches[0]
        copy = mutant.resolve()
    if copy.read_text() == target.read_text():
        undecided(f"{mutant} leaves {target.relative_to(ROOT)} unchanged")
    return [copy if file == target else file for file in files], copy


# MITER
def elaborate(side, files, scope, options, steps):
    lines = [
        f"read_slang --ignore-assertions {options}--top {scope} " + " ".join(str(f) for f in files),
        f"hierarchy -top {scope}",
        "proc",
        "flatten",
    ]
    lines += steps
    lines += ["opt_clean", f"rename {scope} {side}"]
    if side == "gold":
        lines.append("design -stash gold")
    return lines


def yosys(lines, name, work, timeout):
    (work / f"{name}.ys").write_text("\n".join(lines) + "\n")
    status = run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], work / f"{name}.stdout", work, timeout)
    if status != 0:
        undecided(f"yosys ended with status {status} in {name}.ys, see {work / (name + '.log')}")
    return (work / f"{name}.log").read_text()


def build_proof_miter(gold_files, gate_files, macros, scope, work, timeout):
    # The RAM macros are cut out: their input pins become compared outputs
    # and their read data a free input shared by both copies, which covers
    # every content of the RAMs.
    options = "".join(f"--blackboxed-module {macro} " for macro in macros)
    cut = ["memory_map"] + [f"expose -evert t:{macro}" for macro in macros]
    lines = []
    for side, files in (("gold", gold_files), ("gate", gate_files)):
        lines += elaborate(side, files, scope, options, cut)
    lines += [
        "design -copy-from gold -as gold gold",
        "miter -equiv -flatten gold gate proof",
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "delete gold gate",
        "setundef -undriven -zero -init",
        "select -assert-none t:* t:$* %d",
        "select -count t:$dlatch t:$adlatch t:$dlatchsr",
        "design -save both",
        "delete miter",
        "rename proof miter",
        "write_rtlil proof_miter.il",
        "design -load both",
        "delete proof",
        "write_rtlil cut_miter.il",
    ]
    counts = re.findall(r"(\d+) objects\.", yosys(lines, "proof_miter", work, timeout))
    if len(counts) != 1:
        undecided("latch count not found in proof_miter.log")
    latches = int(counts[0]) > 0

    # Latches and gated clocks are kept by modelling each clock edge as a step.
    # Every register starts at zero in both copies, and x reads as zero.
    clocking = ["clk2fflogic", "setundef -zero -init"] if latches else []
    lines = ["read_rtlil proof_miter.il"] + clocking + [
        "async2sync",
        "dffunmap",
        "techmap",
        "setundef -zero",
        "aigmap",
        "opt_clean",
        "write_aiger -zinit miter.aig",
    ]
    yosys(lines, "proof_aiger", work, timeout)

    # A register without a start value would have become an extra input.
    miter = re.search(r"^module \\miter$(.*?)^end$", (work / "proof_miter.il").read_text(), flags=re.M | re.S)
    if not miter:
        undecided("module miter not found in proof_miter.il")
    ports = re.findall(r"^\s*wire (?:width (\d+) )?input \d+ ", miter.group(1), flags=re.M)
    input_bits = sum(int(width or 1) for width in ports)
    header = (work / "miter.aig").read_bytes().split(b"\n", 1)[0].split()
    if len(header) < 6 or header[0] != b"aig":
        undecided("miter.aig has no AIGER header")
    if int(header[2]) != input_bits or int(header[4]) != 1:
        undecided(f"miter.aig has {int(header[2])} inputs for {input_bits} input bits and "
                  f"{int(header[4])} outputs, so the miter is not as built")
    return latches


# PROOF
def prove(work, timeout):
    # ABC's sequential equivalence engine runs BMC, signal correspondence,
    # induction, interpolation and property directed reachability in turn.
    command = f"read_aiger miter.aig; strash; print_stats; dprove -T {timeout}"
    status = run(["yosys-abc", "-c", command], work / "abc.log", work, timeout + 120)
    log = (work / "abc.log").read_text()
    verdicts = re.findall(r"^Networks are (equivalent|NOT EQUIVALENT|not equivalent|UNDECIDED)",
                          log, flags=re.M)
    if status is None:
        undecided(f"ABC did not stop within {timeout + 120} s, see {work / 'abc.log'}")
    if status != 0 or len(verdicts) != 1:
        undecided(f"no single verdict from ABC (status {status}), see {work / 'abc.log'}")
    frame = re.search(r"asserted in frame (\d+)", log)
    return verdicts[0].lower(), int(frame.group(1)) if frame else None


# COUNTEREXAMPLE
def bmc(latches, depth, work, timeout):
    config = f"""[options]
mode bmc
depth {depth}
timeout {timeout}
{"multiclock on" if latches else ""}

[engines]
abc bmc3

[script]
read_rtlil cut_miter.il
prep -top miter

[files]
cut_miter.il
"""
    (work / "trace.sby").write_text(config)
    status = run(["sby", "-f", "trace.sby"], work / "sby.log", work, timeout + 120)
    log = (work / "sby.log").read_text()
    traces = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+\.vcd)", log)
    if status is None or "DONE (FAIL" not in log or len(traces) != 1:
        undecided(f"ABC found a difference that BMC to depth {depth} did not trace, see {work / 'sby.log'}")
    return work / traces[0]


def replay(gold_files, gate_files, scope, latches, steps, work, timeout):
    # With the RAMs cut out, the read data of the trace may be no RAM's. The
    # inputs of the trace are therefore simulated again with the RAM models,
    # every register and memory word starting at zero.
    lines = []
    for side, files in (("gold", gold_files), ("gate", gate_files)):
        lines += elaborate(side, files, scope, "", ["memory_collect", "setundef -zero -params t:$mem_v2"])
    lines += [
        "design -copy-from gold -as gold gold",
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "hierarchy -top miter",
        "setundef -undriven -zero -init",
        "write_rtlil replay_miter.il",
    ]
    yosys(lines, "replay_miter", work, timeout)

    ports = re.findall(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)",
                       (work / "replay_miter.il").read_text(), flags=re.M)
    inputs = [(name, int(width or 1)) for width, direction, name in ports if direction == "input"]
    outputs = [(name, int(width or 1)) for width, direction, name in ports if direction == "output"]
    source = ["module replay (input logic tick);", "  logic [15:0] entry = 16'd0;",
              "  always_ff @(posedge tick) entry <= entry + 16'd1;"]
    source += [f"  logic [{width - 1}:0] {name};" for name, width in inputs + outputs]
    source.append("  always_comb begin")
    source += [f"    {name} = '0;" for name, width in inputs]
    source.append("    case (entry)")
    # Two entries a cycle, the clock low and then high, so that the clock
    # edge never meets an input change. A trace with latches gives the clock
    # itself in every step.
    halves = (None,) if latches else (0, 1)
    for cycle, values in enumerate(steps):
        for half in halves:
            assigns = []
            for name, width in inputs:
                bits = values.get(name, "0" * width)
                if name == "in_clk" and half is not None:
                    bits = str(half)
                if not set(bits) <= {"0", "1"}:
                    undecided(f"input {name} is {bits} in cycle {cycle} of the trace")
                assigns.append(f"{name} = {width}'b{bits};")
            entry = len(halves) * cycle + (half or 0)
            source.append(f"      16'd{entry}: begin " + " ".join(assigns) + " end")
    source += ["      default: ;", "    endcase", "  end"]
    connections = ", ".join(f".{name}({name})" for name, width in inputs + outputs)
    source += [f"  miter u_miter ({connections});", "endmodule"]
    (work / "replay.sv").write_text("\n".join(source) + "\n")

    lines = [
        "read_rtlil replay_miter.il",
        "read_verilog -sv replay.sv",
        "hierarchy -top replay",
        "proc",
        "flatten",
        f"sim -clock tick -n {2 * len(steps) + 2} -assert -vcd replay.vcd",
    ]
    (work / "replay.ys").write_text("\n".join(lines) + "\n")
    status = run(["yosys", "-l", "replay.log", "replay.ys"], work / "replay.stdout", work, timeout)
    log = (work / "replay.log").read_text()
    if status is None or not re.search(r"End of script|ERROR", log):
        undecided(f"replay with the RAM models did not finish, see {work / 'replay.log'}")
    if status == 0:
        return False
    if re.search(r"ERROR: Assertion .* failed", log):
        return True
    undecided(f"replay with the RAM models ended with status {status}, see {work / 'replay.log'}")


def read_vcd(path):
    ports = {}
    values = {}
    steps = []
    depth = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and re.match(r"(in|gold|gate)_", words[4]):
                ports[words[3]] = words[4]
            elif words[0].startswith("#"):
                # Cycle k is sampled at time 10k, and the last stamp closes the last cycle.
                while len(steps) * 10 + 5 <= int(words[0][1:]):
                    steps.append(dict(values))
            elif words[0][0] in "bB" and len(words) == 2 and words[1] in ports:
                values[ports[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in ports:
                values[ports[words[0][1:]]] = words[0][0]
    return steps


def hex_value(bits):
    if set(bits) <= {"0", "1"}:
        return f"{int(bits, 2):x}"
    return bits


def print_trace(path, steps, replayed, latches):
    # With latches every step is a clock edge or a change of inputs, so the
    # clock is printed too.
    unit = "steps" if latches else "cycles"
    print(f"counterexample: {path}, {len(steps)} {unit} from the zero start, values in hex")
    if replayed:
        print("  RAM read data are free in this trace, and its inputs give a difference with the RAM models too")
    previous = {}
    for cycle, values in enumerate(steps):
        inputs = [f"{name[3:]}={hex_value(bits)}" for name, bits in sorted(values.items())
                  if name.startswith("in_") and (latches or name != "in_clk") and previous.get(name) != bits]
        print(f"  {unit[:-1]} {cycle}: " + (" ".join(inputs) if inputs else "inputs held"))
        for name, bits in sorted(values.items()):
            gate = values.get("gate_" + name[5:])
            if name.startswith("gold_") and gate != bits:
                print(f"    output {name[5:]}: original {hex_value(bits)}, mutant {hex_value(gate)}")
        previous = values


# ASSUME-GUARANTEE
# A harness instantiates the scope module and its mutant, renamed with the
# suffix _mutant, assumes what the rest of the design guarantees and asserts
# equivalence. Each guarantee is a harness of the unmutated RTL. Asserts
# compiled out by PROPERTY_ONLY are induction lemmas, so a failed proof is
# searched again for a trace without them.
def renamed_mutant(mutated, scope, work):
    text, count = re.subn(rf"^(\s*module\s+){scope}\b", rf"\g<1>{scope}_mutant", mutated.read_text(), flags=re.M)
    if count != 1:
        undecided(f"module {scope} not found once in {mutated.name}")
    copy = work / f"{scope}_mutant.sv"
    copy.write_text(text)
    return copy


def harness_top(harness):
    modules = module_names(harness.read_text())
    if len(modules) != 1:
        undecided(f"{harness} defines {len(modules)} modules, not one")
    return modules[0]


def sby_config(mode, top, files, macros, cuts, latches, depth, timeout, engines, defines=()):
    options = "".join(f"--blackboxed-module {macro} " for macro in macros)
    options += "".join(f"-D {define} " for define in defines)
    # Only the harness asserts. The RTL's own assertions are removed, like
    # --ignore-assertions does for the miter.
    script = [
        f"read_slang {options}--top {top} " + " ".join(file.name for file in files),
        f"hierarchy -top {top}",
        f"chformal -remove t:$check a:src={files[-1].name}:* %d",
        "proc",
        "flatten",
    ]
    if macros:
        script.append("cutpoint -blackbox")
    if cuts:
        script.append("opt")
    script += [f"cutpoint w:{cut}" for cut in cuts]
    # Memories are mapped to registers, so that they start at zero too.
    script += [f"prep -top {top}", "memory_map", "opt_clean", "setundef -undriven -zero -init"]
    names = [file.name for file in files]
    if len(set(names)) != len(names):
        undecided("two sources of the harness share a file name")
    return "\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"timeout {timeout}",
        "multiclock on" if latches else "",
        "",
        "[engines]",
        *engines,
        "",
        "[script]",
        *script,
        "",
        "[files]",
        *[str(file) for file in files],
        "",
    ])


def harness_latches(top, files, macros, work, name, timeout):
    options = "".join(f"--blackboxed-module {macro} " for macro in macros)
    lines = [
        f"read_slang {options}--top {top} " + " ".join(str(file) for file in files),
        f"hierarchy -top {top}",
        "proc",
        "select -count t:$dlatch t:$adlatch t:$dlatchsr",
    ]
    counts = re.findall(r"(\d+) objects\.", yosys(lines, name, work, timeout))
    if len(counts) != 1:
        undecided(f"latch count not found in {name}.log")
    return int(counts[0]) > 0


def sby(name, config, work, timeout):
    (work / f"{name}.sby").write_text(config)
    status = run(["sby", "-f", f"{name}.sby"], work / f"{name}.log", work, timeout + 120)
    log = (work / f"{name}.log").read_text()
    done = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", log)
    if status is None or len(done) != 1:
        return "UNKNOWN", log
    return done[0], log


def sweep(name, work, timeout):
    # Signal correspondence under the assumptions merges the registers that
    # two copies of the same logic hold in common, which k-induction and
    # PDR alone do not find in time. PDR then proves what is left. When no
    # register is left, PDR ends undecided at once, so the remaining
    # network is given to a SAT check instead.
    aig = work / name / "model" / "design_aiger.aig"
    if not aig.is_file():
        return "UNKNOWN"
    swept = f"{name}_swept.aig"
    command = f"read_aiger {aig}; strash; scorr -c; fold; print_stats; write_aiger {swept}"
    status = run(["yosys-abc", "-c", command], work / f"{name}_sweep.log", work, timeout + 120)
    registers = re.findall(r"\blat =\s*(\d+)", (work / f"{name}_sweep.log").read_text())
    if status != 0 or not registers or not (work / swept).is_file():
        return "UNKNOWN"

    if int(registers[-1]) == 0:
        command = f"read_aiger {swept}; print_stats; iprove"
        proved = r"^UNSATISFIABLE\b"
    else:
        command = f"read_aiger {swept}; print_stats; pdr -T {timeout}"
        proved = r"^Property proved\."
    status = run(["yosys-abc", "-c", command], work / f"{name}_check.log", work, timeout + 120)
    log = (work / f"{name}_check.log").read_text()
    failed = re.search(r"^SATISFIABLE|asserted in frame|^Error", log, flags=re.M)
    if status == 0 and re.search(proved, log, flags=re.M) and not failed:
        return "PASS"
    return "UNKNOWN"


def failed_asserts(log):
    return sorted(set(re.findall(r"failed assertion \S+ at (\S+) step (\d+)", log)))


def assume_guarantee(arguments, scope, gold_files, mutated, macros, work):
    prove_engines = ["smtbmc yices", "abc pdr"]
    mutant = renamed_mutant(mutated, scope, work)
    design = gold_files

    # EQUIVALENCE UNDER THE GUARANTEES
    harness = arguments.env.resolve()
    top = harness_top(harness)
    files = design + [mutant, harness]
    latches = harness_latches(top, files, macros, work, "env_latches", arguments.timeout)
    config = sby_config("prove", top, files, macros, arguments.cut, latches, arguments.depth,
                        arguments.timeout, prove_engines)
    result, log = sby("env", config, work, arguments.timeout)
    print(f"{harness.name}: {result} ({top}, k-induction to depth {arguments.depth} or PDR)")
    if result != "PASS":
        config = sby_config("bmc", top, files, macros, arguments.cut, latches, arguments.bmc_depth,
                            arguments.timeout, ["abc bmc3"], ["PROPERTY_ONLY"])
        trace_result, trace_log = sby("env_trace", config, work, arguments.timeout)
        failed = failed_asserts(trace_log)
        if trace_result == "FAIL" and failed:
            print(f"counterexample: {work / 'env_trace' / 'engine_0' / 'trace.vcd'}, inputs kept to the assumptions of {harness.name}")
            for place, step in failed:
                print(f"  assertion {place} fails in step {step}")
            print("NOT EQUIVALENT")
            sys.exit(1)
        undecided(f"{harness.name} ended {result} and BMC to depth {arguments.bmc_depth} ended {trace_result}, "
                  f"see {work / 'env.log'}")

    # GUARANTEES OF THE UNMUTATED DESIGN
    for number, guarantee in enumerate(arguments.guarantee):
        guarantee = guarantee.resolve()
        top = harness_top(guarantee)
        name = f"guarantee_{number}"
        files = design + [guarantee]
        latches = harness_latches(top, files, macros, work, f"{name}_latches", arguments.timeout)
        config = sby_config("prove", top, files, macros, [], latches, arguments.depth, arguments.timeout,
                            prove_engines)
        result, log = sby(name, config, work, arguments.timeout)
        if result not in ("PASS", "FAIL"):
            result = "PASS after scorr" if sweep(name, work, arguments.timeout) == "PASS" else result
        print(f"{guarantee.name}: {result} ({top})")
        if result == "FAIL":
            for place, step in failed_asserts(log):
                print(f"  assertion {place} fails in step {step}")
        if not result.startswith("PASS"):
            undecided(f"guarantee {guarantee.name} is not proved, see {work / (name + '.log')}")

    print(f"proof: {harness.name} and {len(arguments.guarantee)} guarantees, see {work}")
    print("PROVED EQUIVALENT")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", type=Path, help="patch against rtl/, or a mutated copy of one rtl/ file")
    parser.add_argument("--scope", help="module whose outputs are compared (default: the mutated module)")
    parser.add_argument("--with", dest="extra", type=Path, action="append", default=[],
                        help="another source read by both versions, such as a scope module")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool (default 900)")
    parser.add_argument("--work", type=Path, help="work folder (default build/mutant_equiv/NAME)")
    parser.add_argument("--env", type=Path,
                        help="harness of the scope module and its mutant that assumes the guarantees")
    parser.add_argument("--guarantee", type=Path, action="append", default=[],
                        help="harness of the unmutated RTL that asserts what --env assumes")
    parser.add_argument("--cut", action="append", default=[],
                        help="wire of the --env harness whose driver becomes a free input")
    parser.add_argument("--depth", type=int, default=8, help="k-induction depth with --env (default 8)")
    parser.add_argument("--bmc-depth", type=int, default=24,
                        help="BMC depth for a trace with --env (default 24)")
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "sby", "yosys-smtbmc", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            undecided(f"tool {tool} not found")
    if not arguments.mutant.is_file():
        undecided(f"mutant {arguments.mutant} not found")
    work = (arguments.work or ROOT / "build" / "mutant_equiv" / arguments.mutant.stem).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    gold_files, macros = design_files()
    gate_files, mutated = mutated_files(arguments.mutant, gold_files, work)
    for extra in arguments.extra:
        if not extra.is_file():
            undecided(f"source {extra} not found")
        gold_files.append(extra.resolve())
        gate_files.append(extra.resolve())
    scope = arguments.scope
    if scope is None:
        modules = module_names(mutated.read_text())
        if len(modules) != 1:
            undecided(f"{mutated.name} defines {len(modules)} modules, so give --scope")
        scope = modules[0]
    print(f"mutant {arguments.mutant}, outputs of {scope} compared, work folder {work}")
    if arguments.env:
        for harness in [arguments.env] + arguments.guarantee:
            if not harness.is_file():
                undecided(f"harness {harness} not found")
        assume_guarantee(arguments, scope, gold_files, mutated, macros, work)

    # PROOF
    latches = build_proof_miter(gold_files, gate_files, macros, scope, work, arguments.timeout)
    verdict, frame = prove(work, arguments.timeout)
    if verdict == "equivalent":
        print(f"proof: ABC dprove, see {work / 'abc.log'}")
        print("PROVED EQUIVALENT")
        sys.exit(0)
    if verdict == "undecided":
        undecided(f"ABC dprove ended undecided, see {work / 'abc.log'}")

    # COUNTEREXAMPLE
    depth = frame + 2 if frame is not None else 40
    trace = bmc(latches, depth, work, arguments.timeout)
    steps = read_vcd(trace)
    if not steps:
        undecided(f"counterexample {trace} holds no cycles")
    miter = re.search(r"^module \\miter$(.*?)^end$", (work / "cut_miter.il").read_text(), flags=re.M | re.S)
    cut_inputs = re.findall(r"^\s*wire (?:width \d+ )?input \d+ \\(\S+\.\S+)$", miter.group(1), flags=re.M)
    if cut_inputs and not replay(gold_files, gate_files, scope, latches, steps, work, arguments.timeout):
        undecided(f"the difference in {trace} comes from RAM read data that the RAM models "
                  f"do not give, see {work / 'replay.log'}")
    print_trace(trace, steps, bool(cut_inputs), latches)
    print("NOT EQUIVALENT")
    sys.exit(1)


if __name__ == "__main__":
    main()
