#!/usr/bin/env bash
# Deliberate test bug: the output stage valid register (m_axis_tvalid) loses its reset.
set -euo pipefail
cd "$(dirname "$0")/../.."

# With no argument the faulty RTL goes to the build folder and the reset check runs on it.
# With a folder argument it is only written there. Given rtl itself, the fault is planted in
# place, which is meant for a throw-away copy of the project.
# RESET_FAULT_SOURCE names the folder that a build folder is copied from (rtl), and a target equal to it is also
# planted in place.
target=${1:-build/xcheck/reset_x_register/rtl}
origin=${RESET_FAULT_SOURCE:-rtl}
case "$(realpath -m "$target")" in
    "$(realpath rtl)"|"$(realpath -m "$origin")") ;;
    "$(realpath -m build)"/*)
        rm -rf "$target"
        mkdir -p "$(dirname "$target")"
        cp -r "$origin" "$target"
        ;;
    *) echo "refusing to write $target, which is neither rtl nor under build/"; exit 1 ;;
esac

# PLANT
python3 - "$target/mpr_sequencer.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
reset = "    if (!rst_n) begin\n      stage_valid <= '0;\n      stage_word[0] <= '0;\n"
if text.count(reset) != 1:
    sys.exit(f"output stage reset not found exactly once in {path}")
open(path, "w").write(text.replace(reset, "    if (!rst_n) begin\n      stage_word[0] <= '0;\n"))
EOF
echo "reset of stage_valid removed in $target/mpr_sequencer.sv"
[ $# -eq 0 ] || exit 0

# CHECK
status=0
bash scripts/reset_xcheck.sh "$target" | tee "$(dirname "$target")/xcheck.log" || status=$?
if [ $status -ne 0 ] && grep -q "^FAIL output m_axis_tvalid: " "$(dirname "$target")/xcheck.log"; then
    echo "fault caught: the reset check fails on m_axis_tvalid"
else
    echo "fault missed: the reset check exited with status $status without failing m_axis_tvalid"
    exit 1
fi
