#!/bin/bash
# Scan shift simulation of a routed netlist with the simulator poppy.
set -u
cd "$(dirname "$0")/.."
dir=$1
shift
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$dir/chains.txt" "$dir/dut.v" "$dir/cells.v" "$@"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: FAILED, $file is missing or empty"
        exit 1
    fi
done
chains=$(wc -l < "$dir/chains.txt")

# The kit's models without its dff.v, which redefines three of its flops.
{
    ls "$models"/asap7sc7p5t_*.v
    echo "$dir/cells.v"
    ls tb/models/fakeram*.v tb/models/fakeregfile*.v
    printf '%s\n' "$@"
    echo "$dir/dut.v"
    echo tb/scan_shift_tb.sv
} > "$dir/files.f"

# Zero-delay cells: a clock edge that reached a flop later than its neighbour would shift
# through it, and the pattern would then come out early, so a pass also rules that out.
"${SIM_EXE:-poppy}" sim -f "$dir/files.f" --top scan_shift_tb -G CHAINS="$chains" --timescale 1ns/1ps -nospecify \
    --threads "${SIM_THREADS:-4}" --seed 1 +chains="$dir/chains.txt" > "$dir/sim.log" 2>&1
status=$?
grep -iE "^(chain|scan shift)|error" "$dir/sim.log" | tail -30

if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$dir/sim.log"; then
    exit 0
fi
echo "scan shift: FAILED (simulator exit $status, log $dir/sim.log)"
exit 1
