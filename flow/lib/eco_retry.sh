#!/usr/bin/env bash
# flow/lib/eco_retry.sh ECO_DIR ECO_OUT COMMAND...: runs an ECO stage (flow/eco.tcl), and runs it
# again in a new session each time it stops on a pin without an access point (DRT-1231), which
# the stage records in ECO_DIR/ECO_OUT_no_access.txt; at most eight sessions. Any other failure,
# or a session that records no new pin, fails the stage.
set -uo pipefail
dir=$1
out=$2
shift 2
record="$dir/${out}_no_access.txt"
mkdir -p "$dir"
rm -f "$record"
for session in 1 2 3 4 5 6 7 8; do
    before=$( [ -f "$record" ] && wc -l < "$record" || echo 0 )
    echo "eco_retry: session $session of $out"
    "$@"
    status=$?
    if [ $status -eq 0 ]; then
        exit 0
    fi
    after=$( [ -f "$record" ] && wc -l < "$record" || echo 0 )
    if [ "$after" -le "$before" ]; then
        echo "eco_retry: $out failed (exit $status) without a new pin in $record"
        exit $status
    fi
    echo "eco_retry: $out stopped on $(tail -1 "$record") without an access point; a new session takes its net's wires off first"
done
echo "eco_retry: $out still stopped on a pin without an access point after 8 sessions"
exit 1
