#!/bin/bash
# Both levels to GDS, the sign-off command on each, then our own checks, and the same for
# the ECO revision; every step runs, and steps whose inputs are ready run side by side where
# the memory allows (doc/signoff.rst gives each run's peak).
cd "$(dirname "$0")/.."
logs=${OWN:-build/own}
rm -rf "$logs/steps"
mkdir -p "$logs/steps"
threads=${THREADS:-8}
order=()
start_all=$SECONDS

# SIGNOFF_STEPS="scan-shift vt-share" runs only the steps named. Each step
# leaves its verdict, time and peak memory in $logs/steps.
step() {
    local name=$1
    shift
    order+=("$name")
    if [ -n "${SIGNOFF_STEPS:-}" ] && [[ " $SIGNOFF_STEPS " != *" $name "* ]]; then
        printf '%-18s not run\n' "$name" > "$logs/steps/$name"
        return
    fi
    local start=$SECONDS
    echo "=== $name: $*"
    if python3 tests/peak_memory.py "$logs/steps/$name.mb" "$@" > "$logs/$name.log" 2>&1; then
        verdict=pass
    else
        verdict=FAIL
    fi
    printf '%-18s %-4s %6d s %7s MB  %s\n' "$name" $verdict $((SECONDS - start)) \
        "$(cat "$logs/steps/$name.mb" 2>/dev/null)" "$logs/$name.log" > "$logs/steps/$name"
    echo "=== $name: $verdict"
    tail -15 "$logs/$name.log"
}

# SIGNOFF_RECORD=1 also writes the runs' figures into runs/signoff.csv.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
eco=(TILE_FINAL_DIR=build/eco/tdu_tile/final TOP_FINAL_DIR=build/eco/tdu/final TILE_VIEWS=build/eco/tdu_tile/views OWN=build/own-eco)

# LAYOUT
step tile-final make -f flow/Makefile tile-final THREADS=$threads

# The tile's sign-off runs beside the top's layout and both ECO rounds.
step signoff-tile signoff run signoff/tdu_tile.toml -j 5 "${record[@]}" &
{
    step top-final make -f flow/Makefile top-final THREADS=$threads
    step eco make -f flow/Makefile eco THREADS=$threads
} &
wait

# SIGN-OFF COMMAND
# A whole run of the top needs most of the memory, so the top's two runs go
# one after the other, each beside a lighter step.
# Our own checks and the views need only the layouts, so they follow the
# tile's ECO run on its cores while the top's run goes on.
{
    step signoff-tile-eco signoff run signoff/tdu_tile_eco.toml -j 4 "${record[@]}"

    # OWN CHECKS
    step floorplan make -f flow/Makefile tile-check top-check
    step routed-layers make -f flow/signoff.mk routed-layers
    step scan-shift make -f flow/signoff.mk scan-shift
    step flat-timing make -f flow/signoff.mk flat-timing
    step vt-share make -f flow/signoff.mk vt-share
    step cell-classes make -f flow/signoff.mk cell-classes
    step cell-classes-eco make -f flow/signoff.mk cell-classes "${eco[@]}"
    step eco-equiv make -f flow/Makefile eco-equiv
    step routed-layers-eco make -f flow/signoff.mk routed-layers "${eco[@]}"
    step scan-shift-eco make -f flow/signoff.mk scan-shift "${eco[@]}"
    step flat-timing-eco make -f flow/signoff.mk flat-timing "${eco[@]}" FLAT_MIN_SLACK=${ECO_FLAT_MARGIN:-6}
    step vt-share-eco make -f flow/signoff.mk vt-share "${eco[@]}"
    step bad-inputs make -f flow/signoff.mk bad-inputs

    # VIEWS
    # Written from the routed results of both revisions, then read back.
    step views make views
    step views-check make views-check
} &
step signoff-top signoff run signoff/tdu.toml -j 11 "${record[@]}"

# The top's ECO run reads the tile's ECO report for the tiles' power.
while [ ! -e "$logs/steps/signoff-tile-eco" ]; do sleep 10; done
step signoff-top-eco signoff run signoff/tdu_eco.toml -j 11 "${record[@]}"
wait

# The sign-off runs' own drop figures, against each level's share.
step ir-budget make -k -f flow/signoff.mk ir-budget
step ir-budget-eco make -k -f flow/signoff.mk ir-budget IR_TILE_REPORT=build/signoff/tdu_tile_eco/report.json \
    IR_TOP_REPORT=build/signoff/tdu_eco/report.json

echo "=== summary"
cat $(for name in tile-final signoff-tile top-final eco signoff-tile-eco signoff-top signoff-top-eco floorplan \
    routed-layers scan-shift flat-timing vt-share cell-classes cell-classes-eco eco-equiv routed-layers-eco scan-shift-eco \
    flat-timing-eco vt-share-eco bad-inputs ir-budget ir-budget-eco views views-check; do echo "$logs/steps/$name"; done)
passed=$(cat "$logs"/steps/* 2>/dev/null | grep -c ' pass ')
failed=$(cat "$logs"/steps/* 2>/dev/null | grep -c ' FAIL ')
echo "$passed passed, $failed failed, $((SECONDS - start_all)) s in all"
[ "$failed" -eq 0 ]
