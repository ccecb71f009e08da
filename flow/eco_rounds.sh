#!/bin/bash
# Timing ECO rounds on both levels' routed databases, until flat timing across
# the hierarchy meets the round's own margin at SS and holds at FF.
cd "$(dirname "$0")/.."
margin=${ECO_FLAT_MARGIN:-6}
rounds=${ECO_ROUNDS:-3}
eco=build/eco
own=(TILE_FINAL_DIR=$eco/tdu_tile/final TOP_FINAL_DIR=$eco/tdu/final)
summary=$eco/rounds.txt
mkdir -p $eco
: > $summary

tile_round=1
for round in $(seq 1 "$rounds"); do
    # A tile round runs first, and again where the tile's last round ended
    # short in its own report or the last flat miss ran through a tile.
    last=$eco/tdu_tile/round$((tile_round - 1)).txt
    if [ "$round" -eq 1 ] || grep -q '^final: slow setup worst slack -' "$last" ||
        grep -q '^flat:.* \(at\|from\) u_tile' "$eco/flat/round$((round - 1))/SS_setup.log"; then
        make -f flow/Makefile tile-eco ECO_ROUND=$tile_round THREADS=${THREADS:-8} || exit 1
        cat $eco/tdu_tile/round$tile_round.txt >> $summary
        tile_round=$((tile_round + 1))
    fi
    make -f flow/Makefile top-eco ECO_ROUND=$round THREADS=${THREADS:-8} || exit 1
    cat $eco/tdu/round$round.txt >> $summary

    flat=(FLAT_DIR=$eco/flat/round$round "${own[@]}")
    make -f flow/signoff.mk flat-timing-ss FLAT_MIN_SLACK=$margin "${flat[@]}"
    setup=$?
    make -f flow/signoff.mk flat-timing-ff "${flat[@]}"
    hold=$?
    grep -h '^flat:' $eco/flat/round$round/*.log | sed "s/^/round $round /" >> $summary
    if [ $setup -eq 0 ] && [ $hold -eq 0 ]; then
        echo "eco: round $round meets the flat margin of $margin ps at SS and holds at FF"
        cat $summary
        exit 0
    fi
done
echo "eco: $rounds rounds left flat timing short of its margin of $margin ps"
cat $summary
exit 1
