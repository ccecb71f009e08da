#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_DIR:-$here/../../build/model}
limit=300

if ! command -v rumur > /dev/null; then
    echo "rumur is not installed (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$out"

failed=0
for model in messages pipeline; do
    log=$out/$model.log
    rumur --threads 2 --colour off --pack-state off "$here/$model.m" --output "$out/$model.c" \
        && cc -std=c11 -O2 -mcx16 "$out/$model.c" -o "$out/$model" -lpthread
    if [ $? -ne 0 ]; then
        echo "$model: FAILED to build"
        failed=1
        continue
    fi

    start=$(date +%s)
    timeout $limit "$out/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -E "states, .* rules fired" "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
        echo "$model: FAILED, still running after $limit s"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "$model: FAILED in $seconds s ($summary), see $log"
        grep -A3 "error trace for" "$log" | sed -n 3p
        failed=1
    else
        echo "$model: passed in $seconds s ($summary)"
    fi
done

exit $failed
