#!/bin/bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link and any input in its own
# working folder, so it runs in the resolved folder with the inputs one below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
results=$(realpath "$RESULTS_DIR")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
expect=${EQUIV_EXPECT:-equivalent}
start=$SECONDS

# REFERENCE
options=(--top "$DESIGN_NAME" -o "$work/inputs/reference.v" --findings "$work/inputs/reference_findings.txt")
for lib in $EQUIV_LIBS; do
    options+=(--lib "$lib")
done
for box in ${SYNTH_BLACKBOXES:-}; do
    options+=(--blackbox "$box")
done
for parameter in ${SYNTH_PARAMETERS:-}; do
    options+=(-G "$parameter")
done
dropped=()
for port in ${EQUIV_REMOVED_PORTS:-}; do
    options+=(--remove-port "$port")
    dropped+=(--drop-output "$port")
done
gatesyn ref "${options[@]}" $RTL_FILES > "$work/reference.log" 2>&1 || {
    tail -20 "$work/reference.log"
    exit 1
}

# NETLIST
python3 scripts/netlist_copy.py "$EQUIV_NETLIST" "$work/inputs/netlist.v" "${dropped[@]}"

# JOB
# With two clocks the control rule must be off, so glitches and crossings
# between clk and pclk are left to the crossing checks of sign-off.
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(printf "'%s', " $EQUIV_LIBS)
constants=$(printf "%s, " ${EQUIV_CONSTANTS:-} | sed 's/=/: /g')
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: $DESIGN_NAME"
    echo "verilog_design2_top: $DESIGN_NAME"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {${constants%, }}"
    fi
    echo "clock_gates: as_enables"
    if [ -n "${EQUIV_SETTLE_TICKS:-}" ]; then
        echo "settle_ticks: $EQUIV_SETTLE_TICKS"
    fi
    echo "hints: ['$results/synth_stages', '$results/synth_hints']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Exit 0 is the only pass. Exit 2 (no answer) fails too, since a real
# difference can end there.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Found difference for|suspect:|Verdict:' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | cut -c1-400
echo "$DESIGN_NAME: exit $status after $((SECONDS - start)) s, expected $expect"
case $expect in
    equivalent) [ "$status" -eq 0 ] ;;
    different) [ "$status" -eq 1 ] ;;
    *) exit 1 ;;
esac
