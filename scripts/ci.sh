#!/usr/bin/env bash
# the landing checks, one after another; a step that fails does not stop the later ones
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, so a listed miss does not stop a landing
signoff_only() {
    local config=$1 checks=$2 out=$3
    signoff run "$config" --only "$checks" --out "$out" -j 7
}

# a step that ran in the background: its log, then its status
background() {
    local pid=$1 log=$2
    local status=0
    wait "$pid" || status=$?
    cat "$log"
    return $status
}

step model-tests python3 -m pytest -q model/tests
# the two levels' function checks run side by side, since the top's mutants take most of the time
mkdir -p build/ci
signoff_only signoff/carrier_rx.toml lock,design,bench,mutants,coverage build/ci/carrier_rx > build/ci/carrier_function.log 2>&1 &
carrier_function=$!
step top-function signoff_only signoff/nolana_ulrx.toml lock,design,bench,mutants,coverage build/ci/nolana_ulrx
step carrier-function background "$carrier_function" build/ci/carrier_function.log
step carrier-flow make --no-print-directory ci-flow
step carrier-early make --no-print-directory carrier-early
step carrier-abstract make --no-print-directory carrier-abstract
# the top is placed on the partition's placed views, since the landing checks do not route it
step top-placed make --no-print-directory nolana_ulrx-check nolana_ulrx-timing TOP_PARTITION_VIEWS=build/carrier_rx/abstract
step top-early make --no-print-directory nolana_ulrx-early TOP_PARTITION_VIEWS=build/carrier_rx/abstract
step own-checks make --no-print-directory scan-shift-self-test reset-unknown-self-test hold-area-self-test clock-tree-self-test carrier-scan-shift carrier-reset-unknown nolana_ulrx-reset-unknown

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
