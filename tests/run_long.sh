#!/usr/bin/env bash
# Long testbench runs, kept out of the signoff runs: the full-scale tile with the BLOCKS error, and
# the crossing runs with the handshake checker bound into every bank crossing
set -euo pipefail

cd "$(dirname "$0")/.."
out=${BUILD_DIR:-build/long}
mkdir -p "$out"

# Build
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dvu.json"))["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module dvu_tb -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    "${rtl[@]}" tb/cells/*.sv tb/dvu_tb.sv tb/dvu_crossing_check.sv > "$out/build.log" 2>&1 || {
    tail -n 40 "$out/build.log"
    exit 1
}

# Run
# Verilator adds its own report lines, which start with "- ", after the bench's last line.
failed=0
for test in full_scale crossing resets; do
    status=0
    "$out/obj/bench" +test=$test +period_ns=0.938 > "$out/$test.log" 2>&1 || status=$?
    grep -v '^- ' "$out/$test.log" | tail -n 3
    last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "$test failed; see $out/$test.log" >&2
        failed=1
    fi
done
exit $failed
