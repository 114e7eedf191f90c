#!/bin/bash
# CI test steps. Every step runs and is counted; the layout stages stop at the first that fails.
set -u

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED"
        return 1
    fi
}

step scripts make check-scripts
step floorplan-selftest make check-floorplan-selftest
step checks-selftest make reset-x-selftest correlation-selftest targets-selftest route-gate-selftest bench-assert-selftest \
    THREADS="$THREADS"
step signoff "${SIGNOFF:-signoff}" run "$SIGNOFF_CONFIG" --only lock,design,bench --out build/signoff_ci -j "$THREADS"
step bench-assert make bench-assert THREADS="$THREADS"
step synth make synth THREADS="$THREADS"

stopped=""
for stage in ${CI_STAGES:-}; do
    if [ -n "$stopped" ]; then
        echo "== $stage: not run, because $stopped failed"
        failed=$((failed + 1))
        failures+=("$stage")
        continue
    fi
    step "$stage" make "$stage" THREADS="$THREADS" || stopped=$stage
done

if [ -z "$stopped" ]; then
    step route-gate make route-gate THREADS="$THREADS"
    step check-floorplan make check-floorplan THREADS="$THREADS"
    step early make early EARLY_DESIGN=build/layout/place.def THREADS="$THREADS"
    step equiv make equiv THREADS="$THREADS"
fi

if [ -z "${CI_STAGES:-}" ]; then
    echo "== layout: no stage script in flow/ yet, so the flow ends at synthesis"
fi

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
