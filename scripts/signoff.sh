#!/usr/bin/env bash
# the whole sign-off: every level rebuilt to GDS from the checkout, the sign-off command on the
# partition and then the top, and the project's own checks on the final layouts; a step that fails
# does not stop the later ones
set -u
cd "$(dirname "$0")/.."

# extra arguments of both sign-off runs, e.g. SIGNOFF_ARGS=--record after a change that moves the figures
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

# release 1.6 on the compact outline; releases 1.0 to 1.5 and their ECO stages run at commit 04bbb17
case ${RELEASE:-1.6} in
    1.6) ;;
    *) echo "RELEASE is $RELEASE: this checkout builds release 1.6; releases 1.0 to 1.5 run at commit 04bbb17"; exit 2 ;;
esac
suffix=-compact
carrier_config=signoff/carrier_rx.toml
top_config=signoff/nolana_ulrx.toml
unset RELEASE OUTLINE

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

# only SIGNOFF PASS counts here: the command exits 0 on OPEN and PARTIAL too
signoff_whole() {
    local config=$1 log=$2 threads=$3
    shift 3
    # shellcheck disable=SC2086
    signoff run "$config" -j "$threads" "$@" $SIGNOFF_ARGS > "$log" 2>&1
    grep -q '^SIGNOFF PASS' "$log"
}

# a sign-off run in the background, then its log and verdict
background_whole() {
    local pid=$1 log=$2
    local status=0
    wait "$pid" || status=$?
    cat "$log"
    return $status
}

# the final layouts' netlists for the own checks: both levels after their ECO
final_checks() {
    make --no-print-directory "$@" CHECK_STAGE=6_final CARRIER_RESULTS=build/carrier_rx$suffix/results/ihp-sg13g2/carrier_rx/eco \
      TOP_RESULTS=build/nolana_ulrx$suffix/results/ihp-sg13g2/nolana_ulrx/eco
}

mkdir -p build/signoff
step layout-partition make --no-print-directory release-partition

# the partition's run starts once its layout is done, on 7 threads beside the top's layout
# and the own checks; the top's run needs the partition's verdict and follows it
signoff_whole $carrier_config build/signoff/carrier_rx$suffix.log 7 &
carrier_run=$!
step layout-top make --no-print-directory release-top
step scan-shift final_checks carrier-scan-shift nolana_ulrx-scan-shift
step reset-unknown final_checks carrier-reset-unknown nolana_ulrx-reset-unknown
step softbit-reset make --no-print-directory softbit-reset
step hold-area final_checks carrier-hold-area nolana_ulrx-hold-area
step clock-tree final_checks nolana_ulrx-clock-tree
step idle-power final_checks nolana_ulrx-idle-power
step flat-timing make --no-print-directory flat-timing
step revision make --no-print-directory nolana_ulrx-revision
step self-tests make --no-print-directory checks-self-test
step carrier_rx$suffix background_whole "$carrier_run" build/signoff/carrier_rx$suffix.log
step nolana_ulrx$suffix signoff_whole $top_config build/signoff/nolana_ulrx$suffix.log 10
cat build/signoff/nolana_ulrx$suffix.log

# hold by class reads both sign-off runs' layouts and parasitics
step hold-classes make --no-print-directory hold-classes
step hold-classes-self-test make --no-print-directory hold-classes-self-test

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
