#!/usr/bin/env bash
# Four-state reset check of one level in Icarus
# usage: four_state.sh dvu|dvu_lane rtl|selftest|NETLIST [LANE_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
source=$2
shift 2
cells=${CELLS:-build/scan/cells.v}
work=build/scan/four_state/$level-$(basename "$source" .v)
mkdir -p "$work"

defines=()
if [ "$level" = dvu_lane ]; then
    defines=(-DLANE_LEVEL)
fi

case $source in
rtl)
    files=(rtl/*.sv tb/cells/*.sv)
    ;;
selftest)
    # m_axis_tlast loses its reset in a scratch copy of the output FIFO, so it must come out unknown.
    sed "s/m_axis_tlast <= 1'b0;/;/" rtl/dvu_output_fifo.sv > "$work/dvu_output_fifo.sv"
    if cmp -s rtl/dvu_output_fifo.sv "$work/dvu_output_fifo.sv"; then
        echo "four_state: the reset of m_axis_tlast was not found in rtl/dvu_output_fifo.sv"
        exit 2
    fi
    files=($(ls rtl/*.sv | grep -v /dvu_output_fifo.sv) "$work/dvu_output_fifo.sv" tb/cells/*.sv)
    ;;
*)
    # empty modules for taps, fillers and decaps, which have no Liberty function
    { grep -ohE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "$source" "$@" || true; } | awk '{print $1}' | sort -u |
        sed 's/.*/module &;\nendmodule/' > "$work/physical_cells.v"
    files=("$cells" tb/cells/*.sv "$work/physical_cells.v" "$source" "$@")
    ;;
esac

# Icarus has no concurrent assertions, and the RTL's are checked by the testbench runs.
start=$SECONDS
rm -f "$work/four_state.vvp" "$work/run.log"
if ! iverilog -g2012 -gno-assertions "${defines[@]}" -s four_state_tb -o "$work/four_state.vvp" \
        tb/four_state_tb.sv "${files[@]}" > "$work/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/build.log" | tail -20
    echo "four-state: build failed, $level $source"
    exit 2
fi
vvp -n "$work/four_state.vvp" > "$work/run.log"
grep -E "^(PASS|FAIL)" "$work/run.log"

summary=$(grep -E "^four-state:" "$work/run.log" || echo "four-state: no result")
echo "$summary, $level $source, $((SECONDS - start)) s"
[[ $summary =~ ,\ 0\ failed$ ]]
