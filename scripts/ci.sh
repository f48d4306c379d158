#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration steps with a timed summary
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
logs=build/ci
mkdir -p "$logs"

# Step name and the make targets it builds, in order
steps=(
    "tools       tools-check"
    "function    ci-function"
    "flow-tile   ci-flow-tile"
    "flow-top    ci-flow-top"
    "equiv       equiv"
    "early       ci-early"
    "floorplan   ci-floorplan"
    "four-state  four-state"
    "gate        ci-gate"
)

# CI_STEPS may name a subset of the steps, to run again by hand.
wanted=${CI_STEPS:-}

names=()
results=()
seconds=()
failed=""
started=$SECONDS

summary() {
    echo
    echo "============================================================================"
    printf '%-12s %-8s %8s\n' step result seconds
    echo "----------------------------------------------------------------------------"
    local index
    for index in "${!steps[@]}"; do
        local name=${steps[$index]%% *}
        local result="not run" time="-"
        local done_index
        for done_index in "${!names[@]}"; do
            if [ "${names[$done_index]}" = "$name" ]; then
                result=${results[$done_index]}
                time=${seconds[$done_index]}
            fi
        done
        printf '%-12s %-8s %8s\n' "$name" "$result" "$time"
    done
    echo "----------------------------------------------------------------------------"
    printf '%-12s %-8s %8s\n' total "" $((SECONDS - started))
    if [ -n "$failed" ]; then
        echo "CI FAIL at step $failed, see $logs/$failed.log"
    elif [ ${#names[@]} -lt ${#steps[@]} ] && [ -z "$wanted" ]; then
        echo "CI FAIL: interrupted"
    else
        echo "CI PASS"
    fi
}
trap summary EXIT

for step in "${steps[@]}"; do
    read -r name targets <<< "$step"
    if [ -n "$wanted" ] && [[ " $wanted " != *" $name "* ]]; then
        continue
    fi

    echo
    echo "== CI step $name: make $targets"
    start=$SECONDS
    $make_command --no-print-directory $targets 2>&1 | tee "$logs/$name.log"
    status=${PIPESTATUS[0]}

    names+=("$name")
    seconds+=($((SECONDS - start)))
    if [ "$status" -ne 0 ]; then
        results+=(FAIL)
        failed=$name
        exit 1
    fi
    results+=(PASS)
done
exit 0
