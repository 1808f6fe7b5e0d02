#!/bin/bash
# Passes only if the routed-level check fails on each of three damaged report sets:
# a router violation in the route stage, in an eco and in an eco's second round,
# an antenna violation, a slew
# violation and a negative slack.
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
good_corners='corner   check      worst       tns\nslow     setup      0.120     0.000\nslow     hold       0.300     0.000\nfast     setup      1.900     0.000\nfast     hold       0.070     0.000\n'
bad_corners='corner   check      worst       tns\nslow     setup      -0.120     -0.500\nslow     hold       0.300     0.000\nfast     setup      1.900     0.000\nfast     hold       0.070     0.000\n'
slew_line='max slew\n\nPin                                    Limit    Slew   Slack\nhold1/A                                 1.50    2.50   -1.00 (VIOLATED)\n'
antenna_line='Net: net1\n  Pin:   buffer1/A (sky130_fd_sc_hd__buf_4)\n    Layer: met5\n      Partial area ratio: 20023.56\n      Required ratio: 3872.32 (Side area) (VIOLATED)\n'

damage() {
    local name=$1 corners=$2 drc=$3 antenna=$4 electrical=$5 eco_drc=$6 eco_stage=${7:-hold_eco}
    mkdir -p "$folder/$name"
    if [ -n "$eco_drc" ]; then
        printf "$eco_drc" > "$folder/$name/${eco_stage}_drc.rpt"
        : > "$folder/$name/${eco_stage}_antenna.rpt"
    fi
    printf "$corners" > "$folder/$name/final_corners.rpt"
    printf "$drc" > "$folder/$name/route_drc.rpt"
    printf "$antenna" > "$folder/$name/route_antenna.rpt"
    printf "$electrical" > "$folder/$name/final_electrical.rpt"
    if python3 "$(dirname "$0")/check_routed.py" --level "$name" --reports "$folder/$name" --pending /dev/null; then
        echo "the check passed the $name report set"
        exit 1
    fi
}

# The undamaged set must pass, or the damaged ones prove nothing.
mkdir -p "$folder/clean"
printf "$good_corners" > "$folder/clean/final_corners.rpt"
: > "$folder/clean/route_drc.rpt"
: > "$folder/clean/route_antenna.rpt"
: > "$folder/clean/final_electrical.rpt"
python3 "$(dirname "$0")/check_routed.py" --level clean --reports "$folder/clean" --pending /dev/null || exit 1

damage router "$good_corners" 'met2 spacing marker\n' '' ''
damage antenna "$good_corners" '' "$antenna_line" ''
damage electrical "$good_corners" '' '' "$slew_line"
damage slack "$bad_corners" '' '' ''
damage eco "$good_corners" '' '' '' 'met1 short marker\n'
damage eco_round "$good_corners" '' '' '' 'met1 short marker\n' clock_eco2
echo "the check failed on every damaged report set, as it must"
