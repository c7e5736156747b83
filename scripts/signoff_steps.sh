#!/usr/bin/env bash
# The sign-off command on the final database, with the project's own checks beside it. A check that fails is
# open when signoff/pending lists its key, and failed otherwise.
set -u
design=${DESIGN_NAME:?DESIGN_NAME is not set}
mkdir -p build/own
open=0
failed=0
passed=0

signoff run signoff/${design}.toml -j "$SIGNOFF_JOBS" ${SIGNOFF_ARGS:-} --out build/signoff/${design} > build/signoff_full.log 2>&1 &
signoff_pid=$!

pending_key() {
    grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

own_check() {
    local key=$1
    shift
    echo "signoff: $key"
    if "$@" > "build/own/$key.log" 2>&1; then
        echo "signoff: $key passed"
        passed=$((passed + 1))
    elif pending_key "$key"; then
        echo "signoff: $key open (signoff/pending)"
        open=$((open + 1))
    else
        echo "signoff: $key FAILED"
        failed=$((failed + 1))
    fi
    grep -E "FAIL|PASS" "build/own/$key.log" | tail -5
}

own_check scan_shift make --no-print-directory scan-shift
own_check four_state make --no-print-directory four-state
own_check clock_tree make --no-print-directory clock-tree
own_check vt_share make --no-print-directory vt-share PLACED_ODB="$FINAL_ODB"
own_check layer_rc make --no-print-directory layer-rc-check
own_check handoff make --no-print-directory handoff

wait $signoff_pid
status=$?

# the stage margins read the sign-off command's report, so they follow it
own_check stage_margins make --no-print-directory stage-margins

tail -60 build/signoff_full.log
verdict=$(tail -1 build/signoff_full.log)
echo "signoff: own checks $passed passed, $open open, $failed failed; $verdict"
test "$status" -eq 0 && test "$failed" -eq 0
