#!/bin/bash
# usage: tests/rc_table/run.sh ROUTED_ODB GLOBAL_ROUTE_ODB PLACED_ODB [PLATFORM_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
routed=${1:-}
global_route=${2:-}
placed=${3:-}
platform=${4:-$root/build/platform/asap7}
sdc=$(dirname "$global_route")/5_1_grt.sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    python3 "$root/scripts/rc_table.py" "$@" --work "$work/$name" --threads 2 > "$work/$name.log" 2>&1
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

for file in "$routed" "$global_route" "$placed" "$sdc" "$platform/setRC.tcl"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "FAIL: an input is missing ($file)"
        exit 1
    fi
done

# check: a table with twice the capacitance of the committed one
python3 - "$root/flow/layer_rc.tcl" "$work/double.tcl" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
doubled = re.sub(r"-capacitance (\S+)", lambda match: f"-capacitance {2 * float(match.group(1)):.5E}", text)
if doubled == text:
    sys.exit("no capacitance in the table")
open(sys.argv[2], "w").write(doubled)
EOF
expect_failure double_capacitance "wire capacitance differs" check --routed "$routed" --global-route "$global_route" \
    --sdc "$sdc" --table "$work/double.tcl" --platform "$platform"

# check: a placed database given as the routed one
expect_failure unrouted "holds no routed wire" check --routed "$placed" --global-route "$global_route" --sdc "$sdc" \
    --table "$root/flow/layer_rc.tcl" --platform "$platform"

# fit: a table that names no run
expect_failure unnamed "must name the run" fit --routed "$routed" --global-route "$global_route" --out "$work/unnamed.tcl" \
    --platform "$platform"

# fit: a platform whose RC file sets nothing
mkdir -p "$work/platform"
for entry in "$platform"/*; do
    ln -s "$entry" "$work/platform/$(basename "$entry")"
done
rm "$work/platform/setRC.tcl"
echo "# empty" > "$work/platform/setRC.tcl"
expect_failure empty_rc "no set_layer_rc line" fit --routed "$routed" --global-route "$global_route" \
    --out "$work/empty.tcl" --platform "$work/platform" --run test --commit test

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
