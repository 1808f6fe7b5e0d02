#!/bin/bash
set -euo pipefail
if [ $# -lt 4 ] || [ -z "${SIM_RUN:-}" ]; then
    echo "usage: SIM_RUN=COMMAND $0 WORK_DIR LANE_STITCH_LOG TOP_STITCH_LOG|- VERILOG..."
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
lane_log=$2
top_log=$3
shift 3

# CHAIN LENGTHS
# The lengths come from the stitch logs, not from the netlist under test.
chains() {
    sed -n 's/^chain scan_in\[\([0-9]*\)\] -> scan_out\[[0-9]*\] on \([a-z]*\): \([0-9]*\) flops, .*$/\1 \2 \3/p' "$1" | sort -n
}
chains "$lane_log" > "$work/lane_chains.txt"
if [ "$(wc -l < "$work/lane_chains.txt")" -ne 4 ]; then
    echo "FAIL: $lane_log does not give four lane chains"
    exit 1
fi
if [ "$top_log" = - ]; then
    cp "$work/lane_chains.txt" "$work/chains.txt"
    top_level=0
else
    chains "$top_log" > "$work/chains.txt"
    if [ "$(wc -l < "$work/chains.txt")" -ne 4 ]; then
        echo "FAIL: $top_log does not give the top's four chains"
        exit 1
    fi
    for lane in 0 1 2 3; do
        awk -v lane=$lane '{ print 4 + 4 * lane + $1, $2, $3 }' "$work/lane_chains.txt" >> "$work/chains.txt"
    done
    top_level=1
fi
awk -v top=$top_level '
    { length_list = length_list (NR > 1 ? ", " : "") $3; if ($2 == "pclk") mask = mask + 2 ^ $1 }
    END {
        printf "localparam int CHAINS = %d;\n", NR
        printf "localparam int LENGTH [CHAINS] = %c{%s};\n", 39, length_list
        printf "localparam bit [CHAINS-1:0] ON_PCLK = %d;\n", mask
        printf "localparam bit TOP_LEVEL = %d;\n", top
    }' "$work/chains.txt" > "$work/chain_lengths.svh"

# FILES
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo +define+FUNCTIONAL
    echo +define+UNIT_DELAY=
    echo "+incdir+$work"
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    for file in "$@"; do
        readlink -f "$file"
    done
    echo "$root/tests/scan_shift_tb.sv"
} > "$work/files.f"

# RUN
start=$SECONDS
status=0
(cd "$work" && $SIM_RUN) > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^(chain|the|SCAN|FATAL)' "$work/scan_shift.log" || true
echo "simulation: $((SECONDS - start)) s, log $work/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
    echo "FAIL: scan shift"
    exit 1
fi
