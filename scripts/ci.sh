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
    local config=$1 checks=$2 out=$3 threads=$4
    signoff run "$config" --only "$checks" --out "$out" -j "$threads"
}

# a step in a lane that runs in the background: its result goes to the lane's file
lane_step() {
    local results=$1 name=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "$name passed" >> "$results"
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        echo "$name FAILED" >> "$results"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# a lane's log, then its steps' results; a lane that ended without a result fails
collect_lane() {
    local pid=$1 log=$2 results=$3 expected=$4
    wait "$pid" || true
    cat "$log"
    local count=0
    if [ -f "$results" ]; then
        while read -r name verdict; do
            count=$((count + 1))
            if [ "$verdict" = passed ]; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                failures+=("$name")
            fi
        done < "$results"
    fi
    if [ "$count" -ne "$expected" ]; then
        failed=$((failed + 1))
        failures+=("$(basename "$log" .log): $count of $expected steps reported")
    fi
}

flow_lane() {
    local results=$1
    lane_step "$results" carrier-flow make --no-print-directory OUTLINE=base ci-flow
    lane_step "$results" carrier-early make --no-print-directory OUTLINE=base carrier-early
    lane_step "$results" carrier-abstract make --no-print-directory OUTLINE=base carrier-abstract
    # the top is placed on the partition's placed views, since the landing checks do not route it
    lane_step "$results" top-placed make --no-print-directory OUTLINE=base nolana_ulrx-check nolana_ulrx-timing TOP_PARTITION_VIEWS=build/carrier_rx/abstract
    lane_step "$results" top-early make --no-print-directory OUTLINE=base nolana_ulrx-early TOP_PARTITION_VIEWS=build/carrier_rx/abstract
    lane_step "$results" own-checks make --no-print-directory OUTLINE=base scan-shift-self-test reset-unknown-self-test softbit-reset-self-test hold-area-self-test clock-tree-self-test carrier-scan-shift carrier-reset-unknown nolana_ulrx-reset-unknown softbit-reset
}

# the compact outline's partition and top through placement on the partition's placed views, each held
# to its floorplan by the floorplan check, which must also fail on broken copies of both
compact_lane() {
    local results=$1
    lane_step "$results" compact-partition make --no-print-directory OUTLINE=compact carrier-floorplan-check \
      carrier-floorplan-self-test carrier-check
    lane_step "$results" compact-top make --no-print-directory OUTLINE=compact nolana_ulrx-floorplan-check \
      nolana_ulrx-floorplan-self-test nolana_ulrx-check TOP_PARTITION_VIEWS=build/carrier_rx-compact/abstract
    lane_step "$results" compact-early make --no-print-directory OUTLINE=compact carrier-early nolana_ulrx-early \
      TOP_PARTITION_VIEWS=build/carrier_rx-compact/abstract
}

step model-tests python3 -m pytest -q model/tests

# four lanes side by side on 15 cores: the top's function checks, whose mutants take
# longest, on 9 threads; the partition's on 4; the flow and the own checks, and the compact
# outline's flow beside them
mkdir -p build/ci
rm -f build/ci/*.results
lane_step build/ci/carrier_function.results carrier-function \
  signoff_only signoff/carrier_rx.toml lock,design,bench,mutants,coverage build/ci/carrier_rx 4 > build/ci/carrier_function.log 2>&1 &
carrier_function=$!
flow_lane build/ci/flow.results > build/ci/flow.log 2>&1 &
flow=$!
compact_lane build/ci/compact.results > build/ci/compact.log 2>&1 &
compact=$!
step top-function signoff_only signoff/nolana_ulrx.toml lock,design,bench,mutants,coverage build/ci/nolana_ulrx 9
collect_lane "$carrier_function" build/ci/carrier_function.log build/ci/carrier_function.results 1
collect_lane "$flow" build/ci/flow.log build/ci/flow.results 6
collect_lane "$compact" build/ci/compact.log build/ci/compact.results 3

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
