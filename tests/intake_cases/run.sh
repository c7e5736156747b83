#!/bin/bash
# usage: [CASES="NAME ..."] tests/intake_cases/run.sh [WORK_DIR] [RTL_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/intake_cases}
rtl=${2:-$root/rtl}
threads=${THREADS:-3}
seconds=${INTAKE_CASES_TIMEOUT:-300}
cases=${CASES:-"ack_after_send send_in_ack_stream entry_wait_bank_held entry_wait_nak_stall entry_capacity
flag_after_take reset_mid_traffic pass_over"}

fail() {
    echo "intake_cases: FAIL $*"
    exit 1
}

source "$root/scripts/bench_functions.sh" || fail "cannot read scripts/bench_functions.sh"

command -v verilator > /dev/null || fail "verilator is not on PATH"
sources=$(ls "$rtl"/*.v 2> /dev/null) || fail "no RTL in $rtl"
models=$(ls "$root"/models/*.v 2> /dev/null) || fail "no macro models in $root/models"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

write_cell_models "$work/cells.v"

# build
rm -rf "$work/obj" "$work"/*.log
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module intake_cases_tb -o intake_cases \
    -j "$threads" -O1 -CFLAGS -O1 --Mdir "$work/obj" -I"$root/tb" "$work/cells.v" $models $sources \
    "$here/intake_cases_tb.sv" \
    > "$work/build.log" 2>&1 || fail "verilator could not build the bench (log $work/build.log)"

# runs, one process a case
for name in $cases; do
    wait_for_slot "$threads"
    (
        timeout "$seconds" "$work/obj/intake_cases" +verilator+seed+1 +verilator+rand+reset+2 +case="$name" \
            > "$work/$name.log" 2>&1
        echo $? > "$work/$name.status"
    ) &
done
wait

failed=0
for name in $cases; do
    log=$work/$name.log
    status=$(cat "$work/$name.status" 2> /dev/null || echo missing)
    verdict=FAIL
    if [ "$status" = 0 ] && grep -q "^intake_cases: PASS $name\$" "$log" && ! grep -q '^intake_cases: FAIL' "$log"; then
        verdict=PASS
    fi
    [ "$status" = 124 ] && echo "intake_cases: FAIL $name: time-out after $seconds s"
    echo "intake_cases: $verdict $name (log $log)"
    grep '^note ' "$log" | sed 's/^/    /'
    if [ "$verdict" = FAIL ]; then
        failed=$((failed + 1))
        grep '^intake_cases: FAIL' "$log" | head -5 | sed 's/^/    /'
    fi
done
[ "$failed" -eq 0 ] || fail "$failed case(s) failed"
echo "intake_cases: PASS"
