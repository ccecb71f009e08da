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

# ROUTED LAYERS
# In the tile, one signal via raised to join M6 and M7, and the DEF cut off
# inside its nets. At the top, one signal wire moved to M8, one cell placed in
# the middle of the keep-out, and one supply via in the keep-out lowered to
# join M7 and M8. The keep-out is found from the die area, as the check does.
awk '/^NETS / {nets = 1} nets && / VIA56$/ && !done {sub(/ M5 /, " M6 "); sub(/VIA56$/, "VIA67"); done = 1} {print}' \
    build/tdu_tile/final/tdu_tile.def > "$out/tdu_tile_via67.def"
must_fail routed-tile-via-m7 make -f flow/signoff.mk routed-layers-tile ROUTED_TILE_DEF="$out/tdu_tile_via67.def"
sed '/^END NETS/,$d' build/tdu_tile/final/tdu_tile.def | head -n -1000 > "$out/tdu_tile_cut_nets.def"
must_fail routed-cut-def make -f flow/signoff.mk routed-layers-tile ROUTED_TILE_DEF="$out/tdu_tile_cut_nets.def"
must_fail routed-no-def make -f flow/signoff.mk routed-layers-tile ROUTED_TILE_DEF="$out/missing.def"

# The die's north edge lowered by 10 nm at each level, so that the pins and
# wires that reach the edge lie past it.
awk '/^DIEAREA/ && !done {$8 = $8 - 10; done = 1} {print}' build/tdu_tile/final/tdu_tile.def > "$out/tdu_tile_short_die.def"
must_fail routed-tile-outline make -f flow/signoff.mk routed-layers-tile ROUTED_TILE_DEF="$out/tdu_tile_short_die.def"

# Each copy of the top is about 270 MB, so it goes once its case has run.
awk '/^NETS / {nets = 1}
     nets && !done && /^ +(\+ ROUTED|NEW) M[2-7] \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$/ {sub(/ M[2-7] /, " M8 "); done = 1}
     {print}' build/tdu/final/tdu.def > "$out/tdu_wire_m8.def"
must_fail routed-top-wire-m8 make -f flow/signoff.mk routed-layers-top ROUTED_TOP_DEF="$out/tdu_wire_m8.def"
rm -f "$out/tdu_wire_m8.def"
awk '/^DIEAREA/ && !done {$8 = $8 - 10; done = 1} {print}' build/tdu/final/tdu.def > "$out/tdu_short_die.def"
must_fail routed-top-outline make -f flow/signoff.mk routed-layers-top ROUTED_TOP_DEF="$out/tdu_short_die.def"
rm -f "$out/tdu_short_die.def"
keep_out=$(sed -nE 's/^export KEEP_OUT = //p' flow/tdu/config.mk)
awk -v size="$keep_out" '/^UNITS DISTANCE MICRONS/ {units = $4}
     /^DIEAREA/ {x = $7 - size / 2 * units; y = $4 + size / 2 * units}
     /^COMPONENTS / {cells = 1}
     cells && !done && / PLACED \(/ && !/FILLER|TAPCELL/ {sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " x " " y " )"); done = 1}
     {print}' build/tdu/final/tdu.def > "$out/tdu_keep_out_cell.def"
must_fail routed-top-keep-out-cell make -f flow/signoff.mk routed-layers-top ROUTED_TOP_DEF="$out/tdu_keep_out_cell.def"
rm -f "$out/tdu_keep_out_cell.def"
awk -v size="$keep_out" '/^UNITS DISTANCE MICRONS/ {units = $4}
     /^DIEAREA/ {west = $7 - size * units; north = $4 + size * units}
     /^ +- via7_8_/ && !lower {lower = $2}
     /^SPECIALNETS / {supply = 1}
     supply && !done && / via8_9_[0-9_]+$/ {
         n = split($0, words, " ")
         for (i = 1; i <= n; i++) if (words[i] == "(") {x = words[i + 1]; y = words[i + 2]}
         if (x > west && y < north) {sub(/ M8 /, " M7 "); sub(/via8_9_[0-9_]+$/, lower); done = 1}
     }
     {print}' build/tdu/final/tdu.def > "$out/tdu_keep_out_via78.def"
must_fail routed-top-keep-out-via make -f flow/signoff.mk routed-layers-top ROUTED_TOP_DEF="$out/tdu_keep_out_via78.def"
rm -f "$out/tdu_keep_out_via78.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
