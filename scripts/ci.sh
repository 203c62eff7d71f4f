#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and "N passed, N failed" last
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0, so the verdict line is checked as well
signoff_step() {
    local log=build/ci/$1.log
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Kit views and rule files first, so that the two make runs below never build them at once
step kit_and_rules make kit rules

# The lane's flow runs in the background on eight threads while the bench and mutants take the rest.
(make place-lane > build/ci/flow_lane.log 2>&1; echo $? > build/ci/flow_lane.status) &
flow_pid=$!

step model_unit python3 -m unittest discover -s model -p "test_*.py"
step bench_long bash tests/run_long.sh
step rule_script make test-rules test-rules-top
step handoff_readback_selftest make test-handoff
step floorplan_check_selftest make test-check-floorplan
step trunk_rects_selftest make test-trunk-rects
step scan_false_path_proof make test-scan-false-path
step signoff_lane_function signoff_step signoff_lane_function signoff/dvu_lane.toml --only lock,design,bench,coverage,mutants -j 6
step signoff_top_function signoff_step signoff_top_function signoff/dvu.toml --only lock,design,bench,coverage,mutants -j 6

wait $flow_pid
step flow_lane_to_placement bash -c 'tail -40 build/ci/flow_lane.log; test "$(cat build/ci/flow_lane.status 2>/dev/null)" = 0'
step signoff_lane_early signoff_step signoff_lane_early signoff/dvu_lane.toml --early build/dvu_lane/3_place.odb
step floorplan_check make check-floorplan
step timing_scripts_selftest make test-timing-scripts
step four_state_rtl make four-state-rtl
step four_state_selftest make test-four-state
step scan_shift_selftest make test-scan-shift SCAN_LANE_DB=build/dvu_lane/3_place.odb
step synth_top make synth-top
step signoff_top_early signoff_step signoff_top_early signoff/dvu.toml --early build/dvu/1_synth.v

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
