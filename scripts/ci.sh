#!/usr/bin/env bash
# CI steps: model checks, make signoff's step runner, testbenches, coverage and mutants at both
# levels, the tile through global placement, early sign-off of both levels, floorplan checks.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each step leaves a result file, since steps run in background subshells.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo pass >"build/ci/$name.result"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo fail >"build/ci/$name.result"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

step model python3 tests/test_model.py
step signoff_steps bash tests/test_signoff_steps.sh
step tile_function signoff run -j 4 signoff/epc_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function &
step top_function signoff run -j 5 signoff/leveret_epc.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function &
step probes bash scripts/probes.sh --out build/ci/probes &
step tile_place make ci-tile-place &
wait

step tile_early signoff run -j 4 signoff/epc_tile.toml --early build/epc_tile/2_place.odb &
step tile_floorplan make check-floorplan-tile &
step top_early make ci-top-early &
wait

steps=(model signoff_steps tile_function top_function probes tile_place tile_early tile_floorplan top_early)
passed=0
failed=0
for name in "${steps[@]}"; do
    if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed step: $name"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
