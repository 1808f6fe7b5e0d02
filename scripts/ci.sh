#!/bin/bash
# Runs every check that a landing must pass and counts them.
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# A step whose miss signoff/pending lists runs and reports, and counts as open.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

open_step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s), listed as open in signoff/pending: remove the row"
        passed=$((passed + 1))
    else
        echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending; last lines of $log:"
        tail -5 "$log" | sed 's/^/      /'
    fi
}

# A verdict of OPEN or PARTIAL exits 0; FAIL and ERROR do not.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j 8
}

# SIGN-OFF ON THE SOURCES
signoff_step lane-function signoff/fit_lane.toml --only lock,design,bench,coverage,mutants --out "$build/ci/lane-function"
signoff_step top-function signoff/itof_top.toml --only lock,design,bench,coverage,mutants --out "$build/ci/top-function"

# MODEL
step model-fit-error python3 model/fit_error.py
step model-vectors sh -c 'python3 model/cases.py && python3 model/cases_second.py && python3 model/cases_commit.py && python3 model/cases_harmonic.py && python3 model/cases_rounding.py && git diff --exit-code --stat -- tests/cases'

# FLOW AT FULL SIZE
# Both levels go to their GDS, with no router violation and no negative slack.
step flow-lane make BUILD="$build" lane
step routed-lane python3 scripts/check_routed.py --level fit_lane --reports "$build/fit_lane/reports"
step routed-check-bad scripts/check_routed_bad.sh
step flow-top-place make BUILD="$build" top-place
step floorplan-check make BUILD="$build" check-floorplan
step floorplan-check-bad make BUILD="$build" check-floorplan-bad
signoff_step lane-early signoff/fit_lane.toml --early "$build/fit_lane/results/place.def" --out "$build/ci/lane-early"
signoff_step top-early signoff/itof_top.toml --early "$build/itof_top/results/place.def" --out "$build/ci/top-early"
step flow-top make BUILD="$build" top
step routed-top python3 scripts/check_routed.py --level itof_top --reports "$build/itof_top/reports"
step hold-cells make BUILD="$build" hold-cells
step hold-cells-bad make BUILD="$build" hold-cells-bad
step hold-cells-copies make BUILD="$build" hold-cells-copies
step spares-check make BUILD="$build" spares-check
step spares-check-bad make BUILD="$build" spares-check-bad

# HAND-OFF VIEWS
step handoff-check make BUILD="$build" handoff-check
step handoff-check-bad make BUILD="$build" handoff-check-bad

# NETLISTS
step equiv-lane make BUILD="$build" equiv-lane
step equiv-top make BUILD="$build" equiv-top
step equiv-bad make BUILD="$build" equiv-bad
step scan-shift make BUILD="$build" scan-shift
step scan-shift-bad make BUILD="$build" scan-shift-bad
step reset-x make BUILD="$build" reset-x
step reset-x-bad make BUILD="$build" reset-x-bad

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
