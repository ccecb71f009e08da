#!/bin/bash
# Four-state simulation of the top after reset with the simulator poppy.
set -u
cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"
ls rtl/*.v tb/models/*.v > "$out/files.f"
echo tb/tdu_xcheck_tb.sv >> "$out/files.f"

# A clean reset must leave every control output known.
poppy sim -f "$out/files.f" --top tdu_xcheck_tb --seed 1 --timescale 1ns/1ps > "$out/reset.log" 2>&1
clean=$?
tail -2 "$out/reset.log"

# Without the core reset the check must fail, or it proves nothing.
poppy sim -f "$out/files.f" --top tdu_xcheck_tb --seed 1 --timescale 1ns/1ps +skip_core_reset > "$out/no_reset.log" 2>&1
broken=$?
tail -1 "$out/no_reset.log"

if [ $clean -eq 0 ] && grep -q "XCHECK PASS" "$out/reset.log" && [ $broken -ne 0 ]; then
    echo "xcheck: passed, and failed as it must without the core reset"
    exit 0
fi
echo "xcheck: FAILED (clean run exit $clean, run without reset exit $broken)"
exit 1
