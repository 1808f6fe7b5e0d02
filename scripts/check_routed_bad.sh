#!/bin/bash
# Passes only if the routed-level check fails on reports with a violation and a negative slack.
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
printf 'corner   check      worst       tns\nslow     setup      -0.120     -0.500\nslow     hold       0.300     0.000\nfast     setup      1.900     0.000\nfast     hold       0.070     0.000\n' > "$folder/final_corners.rpt"
echo "met2 spacing marker" > "$folder/route_drc.rpt"
if python3 "$(dirname "$0")/check_routed.py" --level damaged --reports "$folder" --pending /dev/null; then
    echo "the check passed a damaged report"
    exit 1
fi
echo "the check failed on the damaged report, as it must"
