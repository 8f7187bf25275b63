#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Eider-RS continuous-integration checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
    export HOME=/tmp/eider-ci-home
fi
mkdir -p "$HOME"
export TMPDIR=/tmp
rm -rf build/ci
mkdir -p build/ci

# ========================= Steps ===================================
# Run one named step, and keep its log, exit status and seconds
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

# A step on what an earlier step built fails at once if that one failed
after() {
    local needed=$1 name=$2
    shift 2
    local code=1
    if [ -f "build/ci/$needed.status" ]; then
        read -r code _ < "build/ci/$needed.status"
    fi
    if [ "$code" -eq 0 ]; then
        step "$name" "$@"
    else
        echo "not run, since $needed failed" > "build/ci/$name.log"
        echo "1 0" > "build/ci/$name.status"
    fi
}

# ========================= Lanes ===================================
# The top's function run takes six cores, since its compiles run on one
# each for most of the run and its mutants run last, once the other lane
# has ended. That lane takes about one core, and two for the tile's run.
top_function() {
    step rs_function signoff run signoff/eider_rs.toml --only lock,design,bench,coverage,mutants \
        -j 6 --out build/ci/rs_function
}

# The tile through global placement, then the top's synthesis and
# floorplan on the placed tile's views
layout() {
    step tile_place make tile-place
    after tile_place tile_floorplan_check make tile-check
    after tile_place tile_early signoff run signoff/eider_tile.toml --early build/eider_tile/place.odb \
        -j 1 --out build/ci/tile_early
    after tile_place tile_abstract make tile-abstract
    after tile_abstract top_synth make top-synth TILE_VIEWS_DIR=build/eider_tile/abstract
    after top_synth top_early signoff run signoff/eider_rs.toml --early build/eider_rs/synth/1_2_yosys.v \
        -D tile_views=build/eider_tile/abstract -j 1 --out build/ci/top_early
    after top_synth top_floorplan make top-floorplan TILE_VIEWS_DIR=build/eider_tile/abstract \
        TILE_PLACE_LIB=build/eider_tile/abstract/eider_tile_SS.lib
    after top_floorplan top_floorplan_check env CHECK_DB=build/eider_rs/2_5_scan.odb \
        CHECK_TILE_LEF=build/eider_tile/abstract/eider_tile.lef \
        openroad -threads 1 -no_splash -no_init -exit scripts/check_top_floorplan.tcl
    # Unit bench of the issue counters past bit 25, which the block bench cannot reach
    step counters_unit scripts/counters_unit.sh build/ci/counters_unit
    # The top against its reference RTL, and the check's own failing cases
    step top_equivalence tests/equiv/run.sh
}

equivalence_cases() {
    step top_equivalence_cases tests/cases/equiv_fails.sh
    # make signoff's level steps against each verdict
    step signoff_verdict tests/cases/signoff_verdict_fails.sh
}

tile_function() {
    step tile_function signoff run signoff/eider_tile.toml --only lock,design,bench,coverage \
        -j 2 --out build/ci/tile_function
}

# ========================= Run =====================================
passed=0
failed=0
failures=()

for tool in signoff verilator yosys openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        failed=$((failed + 1))
        failures+=("tool-$tool")
    fi
done

start=$SECONDS
top_function &
{ layout; tile_function; } &
equivalence_cases &
wait

# ========================= Verdicts ================================
for name in rs_function tile_function tile_place tile_floorplan_check tile_early tile_abstract \
            top_synth top_early top_floorplan top_floorplan_check counters_unit \
            top_equivalence top_equivalence_cases signoff_verdict; do
    code=1
    seconds=0
    if [ -f "build/ci/$name.status" ]; then
        read -r code seconds < "build/ci/$name.status"
    fi
    echo "=== $name"
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        tail -n 3 "build/ci/$name.log"
        echo "--- $name passed, $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "build/ci/$name.log" 2> /dev/null || echo "no log: the step did not run"
        echo "--- $name FAILED, $seconds s"
    fi
done

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "all steps ended after $(((SECONDS - start) / 60)) minutes"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
