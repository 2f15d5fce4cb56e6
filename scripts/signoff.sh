#!/usr/bin/env bash
# the whole sign-off: every level rebuilt to GDS from the checkout, the sign-off command on the
# partition and then the top, and the project's own checks on the final layouts; a step that fails
# does not stop the later ones
set -u
cd "$(dirname "$0")/.."

# extra arguments of both sign-off runs, e.g. SIGNOFF_ARGS=--record after a change that moves the figures
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

# the release: 1.0 on the base outline, 1.1 on the compact outline, 1.2 release 1.1 with ECO 1, 1.3
# release 1.2 with ECO 2, 1.4 release 1.3 with ECO 3, 1.5 release 1.4 with ECO 4, 1.6 release 1.5 with
# ECO 5, each in build folders of its own; make passes its RELEASE
case ${RELEASE:-}/${OUTLINE:-} in
    /base) RELEASE=1.0 ;;
    /compact) RELEASE=1.1 ;;
    /) RELEASE=1.6 ;;
esac
case $RELEASE in
    1.0) suffix= ; carrier_config=signoff/carrier_rx.toml ; top_config=signoff/nolana_ulrx.toml ;;
    1.1) suffix=-compact ; carrier_config=signoff/carrier_rx.toml ; top_config=signoff/nolana_ulrx.toml ;;
    1.2) suffix=-compact-eco1 ; carrier_config=signoff/carrier_rx-eco1.toml ; top_config=signoff/nolana_ulrx-eco1.toml ;;
    1.3) suffix=-compact-eco2 ; carrier_config=signoff/carrier_rx-eco2.toml ; top_config=signoff/nolana_ulrx-eco2.toml ;;
    1.4) suffix=-compact-eco3 ; carrier_config=signoff/carrier_rx-eco3.toml ; top_config=signoff/nolana_ulrx-eco3.toml ;;
    1.5) suffix=-compact-eco4 ; carrier_config=signoff/carrier_rx-eco4.toml ; top_config=signoff/nolana_ulrx-eco4.toml ;;
    1.6) suffix=-compact-eco5 ; carrier_config=signoff/carrier_rx-eco5.toml ; top_config=signoff/nolana_ulrx-eco5.toml ;;
    *) echo "RELEASE is $RELEASE, not 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6"; exit 2 ;;
esac
export RELEASE
unset OUTLINE

# the outline's build folders in the sign-off configurations of releases 1.0 and 1.1; the ECO releases'
# configurations name their own
case $RELEASE in
    1.2|1.3|1.4|1.5|1.6) outline_vars=() ; views_vars=() ;;
    *) outline_vars=(-D "outline=$suffix") ; views_vars=(-D "partition_views=build/carrier_rx$suffix/final_abstract") ;;
esac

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
    signoff run "$config" -j "$threads" "${outline_vars[@]}" "$@" $SIGNOFF_ARGS > "$log" 2>&1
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
if [ "$RELEASE" = 1.2 ]; then
    step top-unchanged make --no-print-directory nolana_ulrx-eco1-unchanged
fi
case $RELEASE in
    1.3|1.4|1.5|1.6) step revision make --no-print-directory nolana_ulrx-revision ;;
esac

# the port window holds the clock arrivals that ECO 3 and ECO 4 moved by resizing the partition's tree.
# Release 1.6 resizes no clock cell and keeps the tree, which its frozen item checks, so it has no window
case $RELEASE in
    1.4|1.5) step port-window make --no-print-directory carrier-port-window-self-test ;;
esac
case $RELEASE in
    1.4|1.5|1.6) step metal-compare-self-test make --no-print-directory "nolana_ulrx-eco${suffix##*-eco}-compare-self-test" ;;
esac
step self-tests make --no-print-directory checks-self-test
step carrier_rx$suffix background_whole "$carrier_run" build/signoff/carrier_rx$suffix.log
step nolana_ulrx$suffix signoff_whole $top_config build/signoff/nolana_ulrx$suffix.log 10 "${views_vars[@]}"
cat build/signoff/nolana_ulrx$suffix.log

# hold by class reads both sign-off runs' layouts and parasitics
step hold-classes make --no-print-directory hold-classes
step hold-classes-self-test make --no-print-directory hold-classes-self-test

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
