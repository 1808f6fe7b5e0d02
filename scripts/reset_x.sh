#!/bin/bash
set -euo pipefail
if [ $# -lt 3 ] || [ -z "${SIM_RUN:-}" ]; then
    echo "usage: SIM_RUN=COMMAND $0 WORK_DIR fit_lane|itof_top VERILOG..."
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
level=$2
shift 2

echo "localparam bit TOP_LEVEL = $([ "$level" = itof_top ] && echo 1 || echo 0);" > "$work/reset_x_level.svh"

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
    echo "$root/tests/reset_x_tb.sv"
} > "$work/files.f"

start=$SECONDS
status=0
(cd "$work" && $SIM_RUN) > "$work/reset_x.log" 2>&1 || status=$?
grep -E '^(clk|pclk|reset|RESET|FATAL)' "$work/reset_x.log" || true
echo "simulation: $((SECONDS - start)) s, log $work/reset_x.log"
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$work/reset_x.log"; then
    echo "FAIL: four-state reset of $level"
    exit 1
fi
