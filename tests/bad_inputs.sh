#!/bin/bash
# Each sign-off script of our own must fail on a bad input; this passes when every one does.
set -u
cd "$(dirname "$0")/.."
out=${OWN:-build/own}/bad
tile_report=${IR_TILE_REPORT:-build/signoff/tdu_tile/report.json}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

must_fail() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        failed=$((failed + 1))
        echo "--- $name: PASSED on a bad input"
    else
        passed=$((passed + 1))
        echo "--- $name: failed as it must"
    fi
    grep -E "FAIL|ERROR|rror" "$out/$name.log" | grep -v "^make" | head -3
}

# SCAN SHIFT
# One scan flop of the tile with its scan enable tied low, so the chain loads
# functional data there.
awk '/^ *SDFHx1/ && !done {flop = 1}
     flop && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); flop = 0; done = 1}
     {print}' build/tdu_tile/final/tdu_tile.v > "$out/tdu_tile_se_tied.v"
must_fail scan-se-tied make -f flow/signoff.mk scan-shift-tile SCAN_TILE_NETLIST="$out/tdu_tile_se_tied.v" SCAN_DIR="$out/scan"
must_fail scan-no-netlist make -f flow/signoff.mk scan-shift-tile SCAN_TILE_NETLIST="$out/missing.v" SCAN_DIR="$out/scan"

# FLAT TIMING
must_fail flat-raised-limit make -f flow/signoff.mk flat-timing-ss FLAT_MIN_SLACK=1000 FLAT_DIR="$out/flat"
must_fail flat-no-spef make -f flow/signoff.mk flat-timing-ff FLAT_TILE_SPEF="$out/missing.spef" FLAT_DIR="$out/flat"

# SLVT SHARE
# The tile's DEF cut off inside its components.
must_fail vt-lowered-limit make -f flow/signoff.mk vt-share VT_LIMIT=1
sed '/^END COMPONENTS/,$d' build/tdu_tile/final/tdu_tile.def | head -n -1000 > "$out/tdu_tile_cut.def"
must_fail vt-cut-def make -f flow/signoff.mk vt-share VT_TILE_DEF="$out/tdu_tile_cut.def"

# IR BUDGET
# Both cases start from a good report, without which they would prove nothing.
if [ ! -s "$tile_report" ]; then
    echo "--- ir: no report $tile_report to start from"
    failed=$((failed + 1))
fi
must_fail ir-lowered-budget make -f flow/signoff.mk ir-budget-tile IR_TILE_REPORT="$tile_report" IR_TILE_BUDGET=0
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]["figures"]["ir_drop_pct"]; json.dump(report, open(sys.argv[2], "w"))' \
    "$tile_report" "$out/report_without_figure.json"
must_fail ir-no-figure make -f flow/signoff.mk ir-budget-tile IR_TILE_REPORT="$out/report_without_figure.json"

# ECO EQUIVALENCE
# The tile's ECO netlist with one AND gate turned into an OR gate.
awk '/^ *AND2x2_ASAP7_75t_[LRS]+ / && !done {sub(/AND2x2/, "OR2x2"); done = 1} {print}' \
    build/eco/tdu_tile/final/tdu_tile.v > "$out/tdu_tile_eco_or.v"
must_fail eco-equiv-gate make -f flow/Makefile eco-equiv-tile ECO_TILE_NETLIST="$out/tdu_tile_eco_or.v" ECO_EQUIV_DIR="$out/equiv"
must_fail eco-equiv-no-netlist make -f flow/Makefile eco-equiv-tile ECO_TILE_NETLIST="$out/missing.v" ECO_EQUIV_DIR="$out/equiv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
