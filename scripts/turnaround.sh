#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${TURNAROUND_BUILD:-build/turnaround}
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(workload stops edges)
fi

fail() {
    echo "FAIL: $*"
    echo "CHECK TURNAROUND FAIL"
    exit 1
}

# BUILD
command -v verilator > /dev/null || fail "verilator not found"
# TURNAROUND_RTL names a folder read like rtl/ (release 1.2's patched copy, for one)
source=${TURNAROUND_RTL:-rtl}
source=${source%/}
[ -d "$source" ] || fail "no RTL folder $source"
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' "$source") \
    || fail "no RTL list in design.json"
mkdir -p "$build"
timeout 1800 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module turnaround_tb --Mdir "$build/obj" -o turnaround \
    "$source"/macros/*.sv tests/turnaround/clock_gate_model.sv $rtl tests/turnaround/turnaround_tb.sv \
    > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "harness build failed, see $build/build.log"; }

# RUNS
max=""
min=""
for name in "${cases[@]}"; do
    [ -d "tests/cases/$name" ] || fail "no case tests/cases/$name"
    log="$build/$name.log"
    # The RTL assertions only report here, so that a long turnaround is still measured.
    timeout 1800 "$build/obj/turnaround" "+case=tests/cases/$name" +verilator+error+limit+1000000 > "$log" 2>&1
    status=$?
    grep -E '^(case|turnaround|[0-9]+ turnarounds|FAIL|FIGURE)' "$log" | sed "s/^/$name: /"
    assertions=$(grep -c '^\[[0-9]*\] %Error' "$log")
    [ "$assertions" -eq 0 ] || echo "$name: $assertions assertion errors, first: $(grep -m 1 '^\[[0-9]*\] %Error' "$log")"
    [ $status -eq 0 ] || fail "$name: harness exited with status $status, see $log"
    [ "$assertions" -eq 0 ] || fail "$name: assertion errors in $log"
    grep -qx "TURNAROUND PASS" "$log" || fail "$name: no passing verdict in $log"
    case_max=$(sed -n 's/^FIGURE turnaround_max_cycles \([0-9]\+\)$/\1/p' "$log")
    case_min=$(sed -n 's/^FIGURE turnaround_min_cycles \([0-9]\+\)$/\1/p' "$log")
    [ -n "$case_max" ] && [ -n "$case_min" ] || fail "$name: no turnaround figures in $log"
    if [ -z "$max" ] || [ "$case_max" -gt "$max" ]; then max=$case_max; fi
    if [ -z "$min" ] || [ "$case_min" -lt "$min" ]; then min=$case_min; fi
done

echo "FIGURE turnaround_max_cycles $max"
echo "FIGURE turnaround_min_cycles $min"
echo "CHECK TURNAROUND PASS"
