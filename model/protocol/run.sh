#!/bin/sh
# ============================================================================
# run.sh  Check the protocol models with rumur
# ============================================================================
set -eu

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-${TMPDIR:-/tmp}/smelt_model}
threads=${MODEL_THREADS:-4}
mkdir -p "$work"

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (Debian package rumur)" >&2
    exit 1
fi

status=0
for model in messages pipeline; do
    log=$work/$model.log
    rumur --threads "$threads" --deadlock-detection stuck \
        --set-capacity 1000000000 --output "$work/$model.c" "$here/$model.m"
    cc -O2 -mcx16 -pthread -o "$work/$model" "$work/$model.c"

    start=$(date +%s)
    if timeout 300 "$work/$model" > "$log" 2>&1; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    seconds=$(( $(date +%s) - start ))

    states=$(awk '/ states, / { print $1 }' "$log")
    echo "$model: $result, ${states:-no} states, ${seconds} s, log $log"
    if [ "$result" = FAIL ]; then
        grep -v '^[[:space:]]*thread' "$log" | grep -A4 -i 'error\|violated\|deadlock' | head -20
    fi
done

exit $status
