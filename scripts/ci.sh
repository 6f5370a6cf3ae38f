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

# thread counts are pinned (the flow's own in the make include), so that a run repeats exactly and the lanes below
# share 15 cores
function_threads=3
layout_threads=4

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

# bench, coverage and mutants, the levels and the ECO's patched copies side by side
for level in $levels; do
    step "function-$level" signoff run "signoff/$level.toml" -j $function_threads \
        --only lock,design,bench,coverage,mutants --out "$out/function-$level" &
done
eco_function() {
    local level=$1
    step "function-$level" signoff run "signoff/$level.toml" -j 2 \
        --only lock,design,bench,coverage,mutants --out "$out/function-$level"
}
make eco-sources > "$out/eco-sources.log" 2>&1
eco_function pme_tile_eco &
eco_function pme_engine_eco &

# RTL checks need no layout
step reset make check-reset check-reset-cases &
step engine-unit make check-engine-unit &

# a partition's layout and early checks start as soon as its own flow ends
layout_checks() {
    local level=$1
    step "layout-$level" signoff run "signoff/$level.toml" -j $layout_threads \
        --only sdc,constrained,exceptions,placement,macros,grid,routing,slack --out "$out/layout-$level"
    step "early-$level" signoff run "signoff/$level.toml" -j $layout_threads --early "build/$level/4_place.def" \
        --out "$out/early-$level"
}

# the partitions' flows side by side; the top starts on their views while their layout checks run
partition_lane() {
    local level=$1
    if step "flow-$level" make "$level-final" "$level-views"; then
        touch "$out/$level.flow-done"
        layout_checks "$level"
    else
        touch "$out/$level.flow-done"
    fi
}

partition_lane pme_tile &
partition_lane pme_collector &
until [ -e "$out/pme_tile.flow-done" ] && [ -e "$out/pme_collector.flow-done" ]; do
    sleep 10
done

# the ECO on the frozen tile's routed database, and the top rebuilt with it, each with its layout checks and the
# frozen check against the frozen level's final layout
eco_lane() {
    if step flow-eco make pme_tile_eco-final pme_tile_eco-views pme_engine_eco-final; then
        step layout-pme_tile_eco signoff run signoff/pme_tile_eco.toml -j $layout_threads \
            --only frozen,sdc,constrained,exceptions,placement,macros,grid,routing,slack --out "$out/layout-pme_tile_eco"
        # the top's frozen check compares with the frozen top's final layout
        until [ -e "$out/pme_engine.flow-done" ]; do
            sleep 10
        done
        step layout-pme_engine_eco signoff run signoff/pme_engine_eco.toml -j $layout_threads \
            --only frozen,sdc,constrained,exceptions,placement,macros,grid,routing,slack --out "$out/layout-pme_engine_eco"
    fi
}

# the top on the partitions' views, then the checks that read every level's layout, side by side
eco_lane &
step flow-pme_engine make pme_engine-final
touch "$out/pme_engine.flow-done"
layout_checks pme_engine &
equivalence_lane() {
    step equivalence make -j 3 check-equiv EQUIV_STAGE=6_final
    step equivalence-cases make check-equiv-cases EQUIV_STAGE=6_final
}
equivalence_lane &
make build/checks/cells.v > "$out/cells.log" 2>&1
step scan make check-scan SCAN_STAGE=6_final &
step scan-cases make check-scan-cases &
step flat-timing-case make check-flat-timing-case &
step floorplan make check-floorplan &
wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 25 ]
