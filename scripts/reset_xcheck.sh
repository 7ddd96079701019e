#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL $*"
    echo "XCHECK FAIL"
    exit 1
}

# TOOLS
for tool in iverilog vvp timeout python3; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found $(command -v iverilog)"

# SOURCES
# A folder is read like rtl/, with the design files of design.json and the macro models
# under macros/. A file list names one source a line.
source=${1:-rtl}
if [ -d "$source" ]; then
    sources=$(python3 - "$source" <<'EOF'
import json, sys
folder = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
files = [name for name in design["files"] if name.startswith("rtl/")]
if len(files) != len(design["files"]) or not design.get("macros"):
    sys.exit("design.json lists files outside rtl/ or no macros")
for name in files:
    print(f"{folder}/{name[len('rtl/'):]}")
for macro in design["macros"]:
    print(f"{folder}/macros/{macro}.sv")
EOF
    ) || fail "design files not read from design.json"
elif [ -f "$source" ]; then
    sources=$(grep -v -E '^[[:space:]]*(#|$)' "$source") || fail "file list $source is empty"
else
    fail "no RTL folder or file list $source"
fi

for file in $sources; do
    [ -f "$file" ] || fail "source $file missing"
done

work="build/xcheck/runs/$(echo "$source" | sed 's#/*$##; s#[/.]#_#g')"
rm -rf "$work"
mkdir -p "$work"
echo "note RTL from $source, $(echo "$sources" | wc -w) files, work folder $work"

# COMPILE
started=$SECONDS
if ! timeout 300 iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
        tests/xcheck/xcheck_tb.sv tests/xcheck/icg_cell.sv $sources > "$work/compile.log" 2>&1; then
    sed 's/^/  /' "$work/compile.log" | head -n 20
    fail "compile, see $work/compile.log"
fi

# Icarus warns about assertions in always_ff and about part-selects in always_comb
# sensitivity. Neither changes four-state values, so only other lines fail the compile.
warnings=0
while IFS= read -r line; do
    case "$line" in
        *": warning: "*) warnings=$((warnings + 1)) ;;
        *": sorry: constant selects in always_* processes are not fully supported"*) warnings=$((warnings + 1)) ;;
        *) fail "compile, unparsed line: $line" ;;
    esac
done < "$work/compile.log"
echo "PASS compile with $warnings warnings"

# SIMULATE
# The run takes about 15 s alone and timed out at 50 s beside the sign-off tool's other checks, so the bound only
# catches a simulation that never ends.
status=0
timeout 300 vvp -n "$work/xcheck.vvp" "+vcd=$work/ports.vcd" > "$work/sim.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
    fail "simulation timed out after 300 s, see $work/sim.log"
elif [ $status -ne 0 ]; then
    fail "simulation exited with status $status, see $work/sim.log"
fi

# RESULTS
# Only the first few assertion messages and unparsed lines are shown, the log has them all.
passed=0
failed=0
errors=0
unparsed=0
done_line=""
previous=""
while IFS= read -r line; do
    case "$line" in
        "PASS step "* | "PASS output "*) echo "$line"; passed=$((passed + 1)) ;;
        "FAIL step "* | "FAIL output "*) echo "$line"; failed=$((failed + 1)) ;;
        "trace "*) echo "  $line" ;;
        "note "*) ;;
        "xcheck bench done: "*) done_line=$line ;;
        "VCD info: dumpfile "*) ;;
        *": \$finish called at "*) ;;
        "ERROR: "*)
            errors=$((errors + 1))
            [ $errors -gt 3 ] || echo "FAIL assertion ${line#ERROR: }"
            ;;
        *"Time: "*"Scope: "*)
            if [[ $previous != "ERROR: "* ]]; then
                unparsed=$((unparsed + 1))
                [ $unparsed -gt 5 ] || echo "FAIL unparsed line: $line"
            fi
            ;;
        *)
            unparsed=$((unparsed + 1))
            [ $unparsed -gt 5 ] || echo "FAIL unparsed line: $line"
            ;;
    esac
    previous=$line
done < "$work/sim.log"
[ $errors -le 3 ] || echo "FAIL $errors assertion messages in all, see $work/sim.log"
[ $unparsed -le 5 ] || echo "FAIL $unparsed unparsed lines in all, see $work/sim.log"
echo "note simulation and compile took $((SECONDS - started)) s"

verdict=PASS
if [[ ! $done_line =~ ^"xcheck bench done: "([0-9]+)" checks, "([0-9]+)" failed" ]]; then
    echo "FAIL bench end line missing, see $work/sim.log"
    verdict=FAIL
elif [ "${BASH_REMATCH[1]}" -ne $((passed + failed)) ] || [ "${BASH_REMATCH[2]}" -ne $failed ]; then
    echo "FAIL bench counts $passed passed and $failed failed, its end line says: $done_line"
    verdict=FAIL
fi
for port in s_axis_tready m_axis_tvalid m_axis_tlast apb_pready apb_pslverr; do
    if ! grep -q "^PASS output $port: " "$work/sim.log"; then
        grep -q "^FAIL output $port: " "$work/sim.log" || echo "FAIL output $port: no result"
        verdict=FAIL
    fi
done
if [ $failed -ne 0 ] || [ $errors -ne 0 ] || [ $unparsed -ne 0 ]; then
    verdict=FAIL
fi

echo "XCHECK $verdict"
[ $verdict = PASS ]
