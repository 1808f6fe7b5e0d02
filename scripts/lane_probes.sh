#!/bin/sh
# lane_probes.sh WORK PLUSARGS: the testbench on the RTL with the lane probes built in.
# LANE_RTL_OVERRIDE may name a copy of fit_lane.v to take in place of the project's.
set -eu
work=$1
shift
root=$(pwd)
mkdir -p "$work"

# FILES
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo +define+FUNCTIONAL
    echo +define+UNIT_DELAY=
    echo +define+LANE_PROBES
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    readlink -f "$SRAM_MODEL"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/itof_top.json |
    while read -r file; do
        if [ "$file" = rtl/fit_lane.v ] && [ -n "${LANE_RTL_OVERRIDE:-}" ]; then
            readlink -f "$LANE_RTL_OVERRIDE"
        else
            echo "$root/$file"
        fi
    done
    echo "$root/tb/itof_tb.sv"
} > "$work/files.f"

# RUN
# The bench ends with BENCH PASS or BENCH FAIL; anything else is a failure.
cd "$root"
$SIM_RUN "$@" > "$work/sim.log" 2>&1 || true
grep -E '^(ERROR|BENCH)' "$work/sim.log" | head -20
grep -q '^BENCH PASS' "$work/sim.log"
