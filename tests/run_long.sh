#!/usr/bin/env bash
# Long testbench run (full-scale tile and the BLOCKS error), kept out of the signoff runs
set -euo pipefail

cd "$(dirname "$0")/.."
out=${BUILD_DIR:-build/long}
mkdir -p "$out"

# Build
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dvu.json"))["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module dvu_tb -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    "${rtl[@]}" tb/cells/*.sv tb/dvu_tb.sv > "$out/build.log" 2>&1 || {
    tail -n 40 "$out/build.log"
    exit 1
}

# Run
# Verilator adds its own report lines, which start with "- ", after the bench's last line.
status=0
"$out/obj/bench" +test=full_scale +period_ns=0.938 > "$out/full_scale.log" 2>&1 || status=$?
grep -v '^- ' "$out/full_scale.log" | tail -n 5
last=$(grep -v '^- ' "$out/full_scale.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "full_scale failed; see $out/full_scale.log" >&2
    exit 1
fi
