#!/bin/bash
# the checks that every landing runs: function checks at each level, the flow at full size, early sign-off, floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
results=$out/results.txt
: > "$results"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" | tee -a "$results"
    else
        echo "FAIL $name $((SECONDS - start)) s (log $out/$name.log)" | tee -a "$results"
        tail -n 30 "$out/$name.log"
        return 1
    fi
}

function_checks() {
    for level in pme_engine pme_tile pme_collector; do
        step "function-$level" signoff run "signoff/$level.toml" -j 4 --only "$FUNCTION_CHECKS" --out "$out/signoff-$level"
    done
}

partition_flow() {
    local level=$1
    step "flow-$level" make "$level-views"
}

top_flow() {
    step "flow-pme_engine" make pme_engine-place
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants}

function_checks &
function_pid=$!

partition_flow pme_tile &
tile_pid=$!
partition_flow pme_collector &
collector_pid=$!
wait $tile_pid $collector_pid
step "groute-pme_tile" make pme_tile-groute &
groute_pid=$!
top_flow
wait $groute_pid

for level in pme_tile pme_collector pme_engine; do
    step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/4_place.def" --out "$out/early-$level"
done
step "floorplan-rules" make check-floorplan

wait $function_pid

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
