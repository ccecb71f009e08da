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
rm -rf $eco/flat

tile_round=1
tile_margin=${ECO_SETUP_MARGIN:-5}
for round in $(seq 1 "$rounds"); do
    # A tile round runs first, and again where the tile's last round ended
    # short in its own report or the last flat miss ran through a tile.
    last=$eco/tdu_tile/round$((tile_round - 1)).txt
    flat_last=$eco/flat/round$((round - 1))/SS_setup.log
    if [ "$round" -gt 1 ] && grep -q '^flat:.* \(at\|from\) u_tile' "$flat_last"; then
        # Inside the chip a tile's path can read worse than in the tile's own
        # report: in layout L13 the tile's worst path stood at +5.7 ps alone and
        # one path read -7.0 ps flat. The tile's next round then repairs to the
        # flat margin plus that difference, and at least 1 ps more than before.
        tile_own=$(sed -n 's/^final: slow setup worst slack \(-\?[0-9.]*\) ps.*/\1/p' "$last" | head -1)
        flat=$(sed -n 's/^flat: SS setup worst slack \(-\?[0-9.]*\) ps.*/\1/p' "$flat_last" | head -1)
        if [ -z "$tile_own" ] || [ -z "$flat" ]; then
            echo "eco: round $round cannot read the tile's own or the flat slack of round $((round - 1))"
            exit 1
        fi
        tile_margin=$(awk -v m="$margin" -v own="$tile_own" -v flat="$flat" -v old="$tile_margin" \
            'BEGIN { t = m + own - flat; t = (t == int(t)) ? t : int(t) + 1; if (t < old + 1) t = old + 1; print t }')
        echo "eco: round $round repairs the tile to a margin of $tile_margin ps (own $tile_own ps, flat $flat ps)" | tee -a $summary
    fi
    if [ "$round" -eq 1 ] || grep -q '^final: slow setup worst slack -' "$last" ||
        grep -q '^flat:.* \(at\|from\) u_tile' "$flat_last"; then
        make -f flow/Makefile tile-eco ECO_ROUND=$tile_round ECO_SETUP_MARGIN=$tile_margin THREADS=${THREADS:-8} || exit 1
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
