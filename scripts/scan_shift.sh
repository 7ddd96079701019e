#!/usr/bin/env bash
set -euo pipefail

netlist=${SCAN_NETLIST:-build/flow/6_final.v}
reference=${SCAN_REFERENCE:-build/flow/1_2_yosys.v}
settings=${FLOW_SETTINGS:-build/flow/platform.tcl}
work=${SCAN_WORK:-build/scan_shift}
spares=${SPARES_USED:-}                 # spare cells that a change of function uses, 'instance master' a line
limit=${SCAN_TIME_LIMIT:-1200}          # seconds for each tool run

fail() {
    echo "FAIL: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Runs a step with a time limit and its own log, and shows the log's failures or its end if it fails.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if ! timeout "$limit" "$@" > "$work/$name.log" 2>&1; then
        grep -E '^(FAIL|%?Error)' "$work/$name.log" | head -n 20 || tail -n 20 "$work/$name.log"
        fail "$name failed or ran out of time, see $work/$name.log"
    fi
    echo "$name: $((SECONDS - start)) s"
}

# INPUTS
for tool in openroad yosys verilator iverilog vvp python3 tclsh timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$reference" "$settings" tests/scan/scan_tb.v tests/scan/clock_gate.v \
            tests/scan/chain_table.tcl tests/scan/scan_vectors.py scripts/scan_chains.tcl; do
    [[ -r $file ]] || fail "$file not found"
done
[[ -z $spares || -r $spares ]] || fail "$spares not found"
macros=(rtl/macros/*.sv)
[[ -r ${macros[0]} ]] || fail "no SRAM models in rtl/macros"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $netlist against $reference"

# CELL MODELS
# Standard cells come from the Liberty files in the platform's list, the SRAMs from their own models. The models
# have no delays. Clock buffers and gates are continuous assignments and registers use nonblocking ones, so every
# register behind them still samples the state from before the edge.
mapfile -t libraries < <(tclsh <(printf 'source {%s}\nputs [join $::env(LIB_FILES) \\n]\n' "$settings") | grep -v fakeram)
[[ ${#libraries[@]} -gt 0 ]] || fail "no Liberty files in $settings"
script=""
for library in "${libraries[@]}"; do
    [[ -r $library ]] || fail "$library not found"
    script+="read_liberty -ignore_miss_func $library; "
done
step models yosys -q -p "${script}write_verilog -noattr $work/cells.v"

# The clock gates have a state table in place of a function, so Yosys leaves them out.
gates=0
for library in "${libraries[@]}"; do
    for cell in $(zcat -f "$library" | awk '/^[ \t]*cell[ \t]*\(/ { gsub(/.*\([ \t]*|[ \t]*\).*/, ""); name = $0 }
                                            /clock_gating_integrated_cell/ { print name }'); do
        sed "s/CLOCK_GATE_CELL/$cell/" tests/scan/clock_gate.v >> "$work/cells.v"
        gates=$((gates + 1))
    done
done
[[ $gates -gt 0 ]] || fail "no clock gate cell found in the Liberty files"
echo "cell models: $(grep -c '^module' "$work/cells.v"), of which $gates clock gates"

# CHAINS
# The chains are traced in the netlist itself, with the repeaters and inversions on the way.
export SCAN_NETLIST=$netlist SCAN_TABLE=$work/chains.txt FLOW_SETTINGS=$settings
step chains openroad -no_init -exit -threads 2 tests/scan/chain_table.tcl
step vectors python3 -B tests/scan/scan_vectors.py prepare "$work/chains.txt" "$reference" "$work"
cat "$work/vectors.log"

# SPARE FLOPS
# The chain table leaves spare flops out of its count, so a spare flop must be on a chain exactly when the list of
# spare cells in use names it.
awk '$2 ~ /^spare_/ && $3 ~ /^\(/ { print $2, $1 }' "$netlist" > "$work/spares.txt"
declare -A used=()
if [[ -n $spares ]]; then
    while read -r name master extra; do
        [[ -z $name || $name == \#* ]] && continue
        [[ -n $master && -z $extra ]] || fail "$spares: '$name $master $extra' is not 'instance master'"
        [[ $name == spare_* ]] || fail "$spares: $name is not a spare instance"
        design=$(awk -v name="$name" '$1 == name { print $2 }' "$work/spares.txt")
        [[ -n $design ]] || fail "$spares: $name is not in $netlist"
        [[ $design == "$master" ]] || fail "$spares: $name is $design, not $master"
        used[$name]=1
    done < "$spares"
fi
chained=0
while read -r name master; do
    [[ $master == SDF* ]] || continue
    chain=$(awk -v name="$name" '$2 == "flop" && $3 == name { print $1 }' "$work/chains.txt")
    if [[ -n ${used[$name]:-} && -z $chain ]]; then
        fail "spare flop $name is in use but on no chain"
    elif [[ -z ${used[$name]:-} && -n $chain ]]; then
        fail "spare flop $name is on chain $chain, but SPARES_USED does not name it"
    fi
    [[ -z $chain ]] || chained=$((chained + 1))
done < "$work/spares.txt"
[[ -z $spares ]] || echo "spare flops in use from $spares, on the chains: $chained"

# SIMULATION
# The scan netlist runs in Verilator, which builds in a few minutes and then shifts in seconds. It has two states
# only, so registers and memories start random there and an unknown shows as a mismatch. The reference needs
# unknowns to mask what it cannot know, and takes a single clock, so Icarus runs it.
step compile_scan verilator --binary -j 2 --build-jobs 2 --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_tb -Mdir "$work/verilated" -o scan_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/scan/scan_tb.v "$work/cells.v" "${macros[@]}" "$netlist"
step simulate_scan env -C "$work" verilated/scan_sim +verilator+rand+reset+2 +verilator+seed+7
grep -q '^cycles played' "$work/simulate_scan.log" || fail "scan simulation stopped early, see $work/simulate_scan.log"
step compile_reference iverilog -g2012 -DREFERENCE -I "$work" -o "$work/reference.vvp" -s scan_tb \
    tests/scan/scan_tb.v "$work/cells.v" "${macros[@]}" "$reference"
step simulate_reference env -C "$work" vvp -n reference.vvp

# JUDGEMENT
python3 -B tests/scan/scan_vectors.py judge "$work"
