#!/bin/bash
# usage: tests/clock_tree/run.sh CTS_ODB [PLACED_ODB]
# SDC, CLOCK and the other settings of scripts/clock_tree.tcl pass through from the environment.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cts_odb=${1:-}
placed_odb=${2:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad="timeout 1800 openroad -no_init -no_splash -threads 4 -exit"
passed=0
failed=0

# the named sink, when given, must be the one that the failure names
expect_failure() {
    local name=$1 odb=$2 pattern=$3 sink=$4
    shift 4
    env ODB="$odb" CORNER=WC "$@" $openroad "$root/scripts/clock_tree.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -E "^clock_tree: FAIL (WC )?$pattern" "$work/$name.log" | grep -qF "$sink"; then
        echo "pass: $name fails: $(grep '^clock_tree: FAIL' "$work/$name.log" | head -1)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name was not caught (exit $status)"
        grep '^clock_tree:' "$work/$name.log" | tail -5
        failed=$((failed + 1))
    fi
}

if [ -z "$cts_odb" ] || [ ! -f "$cts_odb" ]; then
    echo "FAIL: no clock-tree database given"
    exit 1
fi

# one register moved far from its leaf buffer
ODB=$cts_odb BROKEN=$work/moved.odb $openroad "$root/tests/clock_tree/move_sink.tcl" > "$work/move.log" 2>&1
if [ -f "$work/moved.odb" ]; then
    grep '^moved' "$work/move.log"
    moved=$(sed -n 's/^moved \(\S*\) .*/\1/p' "$work/move.log")
    expect_failure moved_sink "$work/moved.odb" "(skew|insertion)" "$moved/CLK"
    # with the specification's limits out of reach, only the stage budget catches it
    expect_failure moved_budget "$work/moved.odb" "insertion [0-9.]+ ps over the stage budget" "$moved/CLK" \
        INSERTION_LIMIT_PS=5000 SKEW_LIMIT_PS=5000
else
    echo "FAIL: the moved-sink database could not be built"
    tail -3 "$work/move.log"
    failed=$((failed + 1))
fi

# a limit that no tree meets
expect_failure tiny_limit "$cts_odb" "skew" "" SKEW_LIMIT_PS=1

# a database with no tree yet
if [ -n "$placed_odb" ]; then
    expect_failure no_tree "$placed_odb" "no clock tree" ""
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
