#!/bin/bash
# the checks that every landing runs: function checks at each level, the flow at full size through detailed routing,
# layout and early sign-off checks against the pending list, equivalence, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
results=$out/results.txt
: > "$results"
levels="pme_tile pme_collector pme_engine"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" | tee -a "$results"
    else
        echo "FAIL $name $((SECONDS - start)) s (log $out/$name.log)" | tee -a "$results"
        tail -n 40 "$out/$name.log"
        return 1
    fi
}

# bench, coverage and mutants, one level at a time beside the flow
function_checks() {
    for level in pme_engine pme_tile pme_collector; do
        step "function-$level" signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants --out "$out/function-$level"
    done
}

function_checks &
function_pid=$!

# partitions side by side, then the top on their views
step flow-pme_tile make pme_tile-final pme_tile-views &
tile_pid=$!
step flow-pme_collector make pme_collector-final pme_collector-views &
collector_pid=$!
wait $tile_pid $collector_pid
step flow-pme_engine make pme_engine-final

# unconstrained ends, unmatched constraints, illegal macros, open supplies, unrouted nets, router markers and slack,
# each failing unless signoff/pending lists it
for level in $levels; do
    step "layout-$level" signoff run "signoff/$level.toml" -j 2 \
        --only sdc,constrained,exceptions,placement,macros,grid,routing,slack --out "$out/layout-$level" &
done
wait $(jobs -p | grep -v "^$function_pid$")

for level in $levels; do
    step "early-$level" signoff run "signoff/$level.toml" -j 4 --early "build/$level/4_place.def" --out "$out/early-$level"
done

step equivalence make check-equiv EQUIV_STAGE=6_final
step equivalence-cases make check-equiv-cases EQUIV_STAGE=6_final
step scan make check-scan SCAN_STAGE=6_final
step scan-cases make check-scan-cases
step reset make check-reset check-reset-cases
step flat-timing-case make check-flat-timing-case
step floorplan make check-floorplan

wait $function_pid

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
