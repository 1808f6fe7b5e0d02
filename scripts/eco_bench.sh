#!/bin/sh
# eco_bench.sh WORK COPY PLUSARGS: the patched testbench of COPY on the RTL of COPY.
# BENCH_RTL may name another RTL folder, such as the release's rtl/, to run the same bench on it.
set -eu
work=$1
copy=$(readlink -f "$2")
shift 2
root=$(pwd)
rtl=$(readlink -f "${BENCH_RTL:-$copy/rtl}")
mkdir -p "$work"

# FILES
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo +define+FUNCTIONAL
    echo +define+UNIT_DELAY=
    echo "$kit/primitives.v"
    echo "$kit/sky130_fd_sc_hd.v"
    readlink -f "$SRAM_MODEL"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/itof_top.json |
    while read -r file; do
        echo "$rtl/${file#rtl/}"
    done
    echo "$copy/tb/itof_tb.sv"
} > "$work/files.f"

# RUN
# The bench reads its vectors by paths from the project's root, so it runs there.
cd "$root"
$SIM_RUN "$@" > "$work/sim.log" 2>&1 || true
grep -E '^(ERROR|BENCH)' "$work/sim.log" | head -20
grep -q '^BENCH PASS' "$work/sim.log"
