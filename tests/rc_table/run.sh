#!/bin/bash
# usage: tests/rc_table/run.sh ROUTED_ODB GLOBAL_ROUTE_ODB PLACED_ODB [SDC]
set -u
design=${DESIGN_NAME:?DESIGN_NAME is not set}
root=$(cd "$(dirname "$0")/../.." && pwd)
routed=${1:-}
global_route=${2:-}
placed=${3:-}
sdc=${4:-$root/constraints/${design}_func.sdc}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    python3 "$root/scripts/rc_table.py" --sdc "$sdc" --work "$work/$name" --out "$work/$name.tcl" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^rc_table: FAIL .*$pattern" "$work/$name.log"; then
        echo "pass: $name fails: $(grep '^rc_table: FAIL' "$work/$name.log" | head -1)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name was not caught (exit $status)"
        grep '^rc_table:' "$work/$name.log" | tail -3
        failed=$((failed + 1))
    fi
}

for file in "$routed" "$global_route" "$placed"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "FAIL: a database is missing ($file)"
        exit 1
    fi
done

# a placed database given as the routed one
expect_failure unrouted "holds no routed wire" --routed "$placed" --global-route "$global_route"

# a platform whose RC file sets nothing
mkdir -p "$work/platform"
for entry in "$flow_home"/platforms/asap7/*; do
    ln -s "$entry" "$work/platform/$(basename "$entry")"
done
rm "$work/platform/setRC.tcl"
echo "# empty" > "$work/platform/setRC.tcl"
expect_failure empty_rc "no set_layer_rc line" --routed "$routed" --global-route "$global_route" --platform "$work/platform"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
