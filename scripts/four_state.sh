#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Four-state reset check of RTL and netlists
# ============================================================================
#
# Usage: four_state.sh LEVEL OUT_DIR [NETLIST...]
#
# The RTL of LEVEL (fpu_tile or smelt_fpu) always runs. Netlists, when given,
# run as a second design from the cell models in CELL_MODELS. SIMULATE is the
# simulator's command line, in which {top} stands for the harness module and
# {list} for the file list.
set -uo pipefail

cd "$(dirname "$0")/.."

level=${1:?level}
out=${2:?output folder}
shift 2
netlists=("$@")

: "${SIMULATE:?SIMULATE must name the simulator command}"

case $level in
    fpu_tile)  harness=four_state_tile_tb ;;
    smelt_fpu) harness=four_state_top_tb ;;
    *) echo "four_state.sh: unknown level $level"; exit 2 ;;
esac

mkdir -p "$out"

# Sources of the level
rtl_files=$(python3 -c 'import glob, json, sys
design = json.load(open(sys.argv[1]))
files = [f for pattern in design["files"] for f in sorted(glob.glob(pattern))]
print("\n".join(dict.fromkeys(files)))' "designs/$level.json") || exit 2

run() {
    local name=$1 list=$out/$level-$1.f log=$out/$level-$1.log
    shift
    printf '%s\n' "+incdir+rtl" "$@" tb/four_state_tb.v > "$list"

    local start=$SECONDS
    local command=${SIMULATE//\{top\}/$harness}
    command=${command//\{list\}/$list}
    $command > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep '^FOUR_STATE ' "$log" | tail -1)

    grep '^X on ' "$log" | head -5
    if [ $status -eq 0 ] && [[ $verdict == *" PASS "* ]]; then
        echo "$verdict source=$name $((SECONDS - start))s"
        return 0
    fi
    verdict=${verdict#FOUR_STATE $level }
    echo "FOUR_STATE $level FAIL source=$name exit=$status ${verdict:-no verdict, see $log}"
    return 1
}

# The clock gate wrapper instantiates the kit cell, which has no model of
# its own in the kit's Liberty.
status=0
run rtl tb/cells/ICGx1_ASAP7_75t_R.v $rtl_files || status=1

if [ ${#netlists[@]} -gt 0 ]; then
    : "${CELL_MODELS:?CELL_MODELS must name the cell model file}"
    run netlist "$CELL_MODELS" tb/cells/ICGx1_ASAP7_75t_R.v "${netlists[@]}" || status=1
fi

exit $status
