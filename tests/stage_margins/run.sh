#!/bin/bash
# usage: tests/stage_margins/run.sh PLACED_ODB CTS_ODB GRT_ODB RESULTS_DIR FINAL_ODB PLATFORM_DIR
# The sign-off row reads stand-in reports written here, which name the final database's checksum.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
placed=${1:-}
cts=${2:-}
global_route=${3:-}
results=${4:-}
final=${5:-}
platform=${6:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
threads=${THREADS:-3}
passed=0
failed=0

for file in "$placed" "$cts" "$global_route" "$final" "$platform/setRC.tcl"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "FAIL: an input is missing ($file)"
        exit 1
    fi
done

# stand-in sign-off reports
report() {
    local name=$1 checksum=$2 figures=$3
    printf '{"name": "telde_rtx", "figures": {%s}, "inputs": {"%s": "%s"}}\n' "$figures" "$final" "$checksum" \
        > "$work/$name.json"
}
checksum=$(sha256sum "$final" | cut -d' ' -f1)
report good "$checksum" '"setup_slack_func_SS_ns": 0.0334, "setup_slack_shift_SS_ns": 1.133, "setup_slack_ns": 0.0334'
report other_database "$(echo other | sha256sum | cut -d' ' -f1)" '"setup_slack_func_SS_ns": 0.0334'
report no_slow_corner "$checksum" '"setup_slack_func_TT_ns": 0.2158, "setup_slack_ns": 0.2158'
report text_figure "$checksum" '"setup_slack_func_SS_ns": "0.0334"'

check() {
    local name=$1 margins=$2 placed_odb=$3 cts_odb=$4 grt_odb=$5 signoff_report=$6
    python3 "$root/scripts/stage_margins.py" --placed "$placed_odb" --cts "$cts_odb" --global-route "$grt_odb" \
        --results "$results" --final "$final" --signoff-report "$work/$signoff_report.json" --margins "$margins" \
        --platform "$platform" --work "$work/$name" --table "$work/$name.txt" --threads "$threads" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
}

# the check must have failed, and the named row with the pattern in its line
expect_row() {
    local name=$1 row=$2 pattern=$3
    if [ "$(cat "$work/$name.status")" -ne 0 ] && grep -q '^stage_margins: FAIL' "$work/$name.log" \
        && grep -E "^$row .* FAIL " "$work/$name.log" | grep -qE "$pattern"; then
        echo "pass: $name fails: $(grep -E "^$row " "$work/$name.log" | tr -s ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL: $name was not caught on the $row row (exit $(cat "$work/$name.status"))"
        tail -8 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

expect_failure() {
    local name=$1 row=$2 pattern=$3
    shift 3
    check "$name" "$@"
    expect_row "$name" "$row" "$pattern"
}

# every margin at -1000 ps, unless a case sets its own
open_margins="place=-1000 cts=-1000 grt=-1000 signoff=-1000"

# the run's own databases with open margins
check good "$open_margins" "$placed" "$cts" "$global_route" good
if [ "$(cat "$work/good.status")" -eq 0 ] && grep -q '^stage_margins: PASS' "$work/good.log" \
    && [ "$(grep -cE ' [+-][0-9]+\.[0-9] +-1000  pass ' "$work/good.log")" -eq 4 ]; then
    echo "pass: good passes with four figures"
    grep -E ' pass ' "$work/good.log" | tr -s ' '
    passed=$((passed + 1))
else
    echo "FAIL: good did not pass with four figures (exit $(cat "$work/good.status"))"
    tail -8 "$work/good.log"
    failed=$((failed + 1))
fi

# the worst endpoint's register moved to the far corner of a copy of the placed database
ODB=$placed SDC=$results/3_place.sdc PLATFORM_DIR=$platform BROKEN=$work/slow.odb \
    timeout 900 openroad -no_init -no_splash -threads 1 -exit "$root/tests/stage_margins/slow_register.tcl" \
    > "$work/slow_register.log" 2>&1
if [ -f "$work/slow.odb" ]; then
    grep '^moved' "$work/slow_register.log"
    expect_failure slow_register placement " 120  FAIL " "place=120 cts=-1000 grt=-1000 signoff=-1000" \
        "$work/slow.odb" "$cts" "$global_route" good
else
    echo "FAIL: the slow database could not be built"
    tail -3 "$work/slow_register.log"
    failed=$((failed + 1))
fi

# a margin above the figure, through the margins setting
expect_failure high_margin "global route" " 1000  FAIL " "place=-1000 cts=-1000 grt=1000 signoff=-1000" \
    "$placed" "$cts" "$global_route" good

# databases of the wrong stage
check wrong_stage "$open_margins" "$placed" "$placed" "$cts" good
expect_row wrong_stage "clock tree" "holds no clock tree"
expect_row wrong_stage "global route" "holds no global route"

# The remaining cases give no databases, so that only the row under test is read.
none=$work/none.odb
check missing_databases "$open_margins" "$none" "$none" "$none" good
for row in placement "clock tree" "global route"; do
    expect_row missing_databases "$row" "no database"
done

# sign-off reports that give no usable figure
expect_failure other_database sign-off "judged another database" "$open_margins" "$none" "$none" "$none" other_database
expect_failure no_slow_corner sign-off "no setup_slack_MODE_SS_ns" "$open_margins" "$none" "$none" "$none" no_slow_corner
expect_failure text_figure sign-off "unparsed figure" "$open_margins" "$none" "$none" "$none" text_figure
expect_failure no_report sign-off "no sign-off report" "$open_margins" "$none" "$none" "$none" none

# margins that leave a stage out
check partial_margins "place=120 cts=70 grt=35" "$placed" "$cts" "$global_route" good
if [ "$(cat "$work/partial_margins.status")" -ne 0 ] \
    && grep -q '^stage_margins: FAIL the margins must name' "$work/partial_margins.log"; then
    echo "pass: partial_margins fails: $(cat "$work/partial_margins.log")"
    passed=$((passed + 1))
else
    echo "FAIL: partial_margins was not caught (exit $(cat "$work/partial_margins.status"))"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
