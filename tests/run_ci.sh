#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
    grep -E "^(PASS|FAIL|SIGNOFF|compare:|Case|ci:|FIGURE)|passed|failed" "$out/$name.log" | tail -n 40 || true
}

step signoff-function signoff run signoff/malawi_tso.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
step model-tests python3 -m pytest -q model/test_model.py
step cases-current make check-cases
step compare make compare
step compare-fails make compare-fails
step reuse-fails make reuse-fails
step input-checks-fails make input-checks-fails
step assert-fails make assert-fails
step bench-contexts3 make bench-contexts3
step eco-bench make eco-bench
step eco-compare make eco-compare
step eco-compare-fails make eco-compare-fails
step random-jobs make random-jobs
step random-stalls make random-stalls
step random-stalls-fails make random-stalls-fails
step header-latency make header-latency
step flow-place make place
step xprop-sim make xprop-sim
step xprop-sim-fails make xprop-sim-fails
step signoff-early signoff run signoff/malawi_tso.toml --early build/flow/results/asap7/malawi_tso/base/3_place.odb --out build/signoff/early
step check-floorplan make check-floorplan
step check-floorplan-fails make check-floorplan-fails

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
