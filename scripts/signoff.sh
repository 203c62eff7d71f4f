#!/usr/bin/env bash
# Whole sign-off of both levels on the built databases; prints one line per check and "N passed, N failed" last
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff/logs
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/signoff/logs/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# Only SIGNOFF PASS is signed off; OPEN exits 0, so the verdict line is read as well.
signoff_level() {
    signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "${SIGNOFF_JOBS:-8}"
    local status=$?
    [ $status -eq 0 ] && tail -1 "build/signoff/logs/signoff_$1.log" | grep -q "^SIGNOFF PASS"
}

# the lane first: the top's levels check reads the lane's whole run
step signoff_dvu_lane signoff_level dvu_lane
step signoff_dvu signoff_level dvu

# the project's own checks
step rules make rules-lane rules-top
step utilization make $(printf 'build/dvu_lane/reports/2_floorplan_utilization.txt')
step floorplan make check-floorplan check-floorplan-top
step flat_timing make flat-timing
step clock_tree make clock-report
step vt_mix make vt-mix
step scan_shift make scan-shift
step four_state make four-state

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
