#!/bin/bash
# Both levels to GDS, the sign-off command on each, then our own checks, and the same for
# the ECO revision; every step runs.
cd "$(dirname "$0")/.."
logs=${OWN:-build/own}
mkdir -p "$logs"
threads=${THREADS:-8}
passed=0
failed=0
summary=()

# SIGNOFF_STEPS="scan-shift vt-share" runs only the steps named.
step() {
    local name=$1
    shift
    if [ -n "${SIGNOFF_STEPS:-}" ] && [[ " $SIGNOFF_STEPS " != *" $name "* ]]; then
        summary+=("$(printf '%-16s not run' "$name")")
        return
    fi
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        summary+=("$(printf '%-16s pass  %5d s' "$name" $((SECONDS - start)))")
    else
        failed=$((failed + 1))
        summary+=("$(printf '%-16s FAIL  %5d s  %s' "$name" $((SECONDS - start)) "$logs/$name.log")")
    fi
    tail -15 "$logs/$name.log"
}

# LAYOUT
step tile-final make -f flow/Makefile tile-final
step top-final make -f flow/Makefile top-final

# SIGN-OFF COMMAND
# One level at a time: a whole run of the top needs most of the memory.
# SIGNOFF_RECORD=1 also writes the runs' figures into runs/signoff.csv.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step signoff-tile signoff run signoff/tdu_tile.toml -j "$threads" "${record[@]}"
step signoff-top signoff run signoff/tdu.toml -j "$threads" "${record[@]}"

# OWN CHECKS
step floorplan make -f flow/Makefile tile-check top-check
step scan-shift make -f flow/signoff.mk scan-shift
step flat-timing make -f flow/signoff.mk flat-timing
step vt-share make -f flow/signoff.mk vt-share
step ir-budget make -k -f flow/signoff.mk ir-budget

# ECO REVISION
# The 968.75 MHz rounds on the routed databases, their sign-off and the same
# own checks on the result.
eco=(TILE_FINAL_DIR=build/eco/tdu_tile/final TOP_FINAL_DIR=build/eco/tdu/final TILE_VIEWS=build/eco/tdu_tile/views OWN=build/own-eco)
step tile-eco make -f flow/Makefile tile-eco
step top-eco make -f flow/Makefile top-eco
step signoff-tile-eco signoff run signoff/tdu_tile_eco.toml -j "$threads" "${record[@]}"
step signoff-top-eco signoff run signoff/tdu_eco.toml -j "$threads" "${record[@]}"
step eco-equiv make -f flow/Makefile eco-equiv
step scan-shift-eco make -f flow/signoff.mk scan-shift "${eco[@]}"
step flat-timing-eco make -f flow/signoff.mk flat-timing "${eco[@]}"
step vt-share-eco make -f flow/signoff.mk vt-share "${eco[@]}"
step ir-budget-eco make -k -f flow/signoff.mk ir-budget IR_TILE_REPORT=build/signoff/tdu_tile_eco/report.json \
    IR_TOP_REPORT=build/signoff/tdu_eco/report.json

# Every own check above, on a bad input.
step bad-inputs make -f flow/signoff.mk bad-inputs

echo "=== summary"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
