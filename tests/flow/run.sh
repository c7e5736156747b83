#!/bin/bash
# usage: tests/flow/run.sh PLACED_ODB FLOORPLAN_REPORT
# Each case breaks one rule and must make check_floorplan fail on that rule.
set -u
odb=$1
report=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 rule=$2 odb=$3 config=$4 settings=$5
    ODB=$odb FLOORPLAN_REPORT=$report CONFIG=$config SETTINGS=$settings \
        openroad -no_init -no_splash -exit design/check_floorplan.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "check_floorplan: FAIL  $rule" "$work/$name.log" && grep -q "^check_floorplan: FAIL (" "$work/$name.log"; then
        echo "pass: $name fails on $rule"
        passed=$((passed + 1))
    else
        echo "FAIL: $name was not caught by $rule (exit $status)"
        grep "check_floorplan: FAIL" "$work/$name.log" | head -5
        failed=$((failed + 1))
    fi
}

if [ ! -f "$odb" ] || [ ! -f "$report" ]; then
    echo "FAIL: no placed database or floorplan report to break"
    echo "0 passed, 1 failed"
    exit 1
fi

# settings
sed -e 's/^export MACRO_CHANNEL = .*/export MACRO_CHANNEL = 10.0/' -e "s|^include \$(PROJECT_ROOT)/|include $PWD/|" \
    design/config.mk > "$work/config_channel.mk"
expect_failure narrow_channel "channel setting" "$odb" "$work/config_channel.mk" platform/settings.mk
sed 's/^MAX_ROUTING_LAYER = .*/MAX_ROUTING_LAYER = M8/' platform/settings.mk > "$work/settings_layers.mk"
expect_failure signal_layers "routing layers" "$odb" design/config.mk "$work/settings_layers.mk"

# layout
for case in "flipped_macro:u_pipe.u_ctx0.u_macro pin channel" "moved_pin:pin sides" "stray_cell:halos" "loose_supply:supply pins"; do
    name=${case%%:*}
    rule=${case#*:}
    ODB=$odb BROKEN=$work/$name.odb CASE=$name openroad -no_init -no_splash -exit tests/flow/break_layout.tcl > "$work/$name.break.log" 2>&1
    if [ ! -f "$work/$name.odb" ]; then
        echo "FAIL: $name could not be built"
        tail -3 "$work/$name.break.log"
        failed=$((failed + 1))
        continue
    fi
    expect_failure "$name" "$rule" "$work/$name.odb" design/config.mk platform/settings.mk
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
