#!/usr/bin/env bash
# ============================================================================
# check_ref.sh  Compare the reference model with the C library
# ============================================================================

set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
random_count=${1:-10000}
seed=${2:-1}
jobs=4
python=${PYTHON:-python3}

work_dir=$(mktemp -d "${TMPDIR:-/tmp}/check_ref.XXXXXX")
trap 'rm -rf "$work_dir"' EXIT

# Host results
gcc -O2 -frounding-math -o "$work_dir/check_ref" "$model_dir/check_ref.c" -lm
"$work_dir/check_ref" "$random_count" "$seed" > "$work_dir/host.txt"

# Model results, in order
cut -d' ' -f1-5 "$work_dir/host.txt" > "$work_dir/requests.txt"
split -n l/$jobs -d "$work_dir/requests.txt" "$work_dir/part."
pids=()
for part in "$work_dir"/part.*; do
    "$python" "$model_dir/smelt_ref.py" batch "$part" "$part.out" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
cat "$work_dir"/part.*.out > "$work_dir/model.txt"

# Compare
compared=$(wc -l < "$work_dir/host.txt")
modelled=$(wc -l < "$work_dir/model.txt")
if [ "$compared" -eq 0 ] || [ "$compared" -ne "$modelled" ]; then
    echo "check_ref: FAIL, $compared host results against $modelled model results"
    exit 1
fi

paste -d' ' "$work_dir/host.txt" "$work_dir/model.txt" | awk '
    $6 != $13 || $7 != $14 {
        printf "MISMATCH op %s rm %s a %s b %s c %s: C %s %s, model %s %s\n", \
               $1, $2, $3, $4, $5, $6, $7, $13, $14
    }
' > "$work_dir/mismatches.txt"
head -n 20 "$work_dir/mismatches.txt"
mismatches=$(wc -l < "$work_dir/mismatches.txt")

echo "check_ref: model, $compared cases compared, $mismatches mismatches"
failed=$((mismatches > 0))

# Vector files, for the operations and modes that C covers
cases_dir="$model_dir/../tests/cases"
for vector_file in "$cases_dir"/*.hex; do
    [ -e "$vector_file" ] || { echo "check_ref: FAIL, no vector files in $cases_dir"; exit 1; }
    name=$(basename "$vector_file")
    awk '!/^\/\// && $0 != "" && substr($0, 1, 2) != "FF" {
        print substr($0, 1, 2), substr($0, 3, 2), substr($0, 5, 8), substr($0, 13, 8),
              substr($0, 21, 8), substr($0, 29, 8), substr($0, 37, 2)
    }' "$vector_file" | "$work_dir/check_ref" - > "$work_dir/$name.txt"
    awk '$6 != $8 || $7 != $9 {
        printf "MISMATCH %s op %s rm %s a %s b %s c %s: file %s %s, C %s %s\n", \
               FILENAME_TAG, $1, $2, $3, $4, $5, $6, $7, $8, $9
    }' FILENAME_TAG="$name" "$work_dir/$name.txt" > "$work_dir/$name.mismatches"
    head -n 20 "$work_dir/$name.mismatches"
    checked=$(wc -l < "$work_dir/$name.txt")
    file_mismatches=$(wc -l < "$work_dir/$name.mismatches")
    echo "check_ref: $name, $checked vectors compared, $file_mismatches mismatches"
    if [ "$checked" -eq 0 ] || [ "$file_mismatches" -ne 0 ]; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "check_ref: FAIL"
    exit 1
fi
echo "check_ref: PASS"
