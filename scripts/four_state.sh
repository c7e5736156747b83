#!/bin/bash
# usage: scripts/four_state.sh [RTL_DIR] [WORK_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
seconds=${FOUR_STATE_TIMEOUT:-600}

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

# tools and sources
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
sources=$(ls "$rtl"/*.v 2> /dev/null) || fail "no RTL in $rtl"
models=$(ls "$root"/models/*.v 2> /dev/null) || fail "no macro models in $root/models"

# The RTL instantiates ICGx1, INVx1 and AO22x2 directly, so the kit's own models of them are compiled in.
cell_models=""
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
    [ -f "$cells/$file" ] || fail "no cell model $cells/$file"
    cell_models="$cell_models $cells/$file"
done

mkdir -p "$work"
rm -f "$work/four_state.vvp" "$work/compile.log" "$work/simulation.log"

# compile
# The kit's sequential models carry ifnone edge paths that Icarus skips with a "sorry" message, so only errors count.
# shellcheck disable=SC2086
iverilog -g2005 -I "$root/tb" -s four_state_tb -o "$work/four_state.vvp" "$here/four_state_tb.v" $sources $models $cell_models \
    > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$work/four_state.vvp" ]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -20
    fail "iverilog could not compile the RTL (exit $status, log $work/compile.log)"
fi

# simulate
timeout "$seconds" vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^four_state:' "$work/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status (log $work/simulation.log)"
tail -n 5 "$work/simulation.log" | grep -q '^four_state: PASS$' || fail "no pass line in $work/simulation.log"
grep -q '^four_state: FAIL' "$work/simulation.log" && fail "fail lines in $work/simulation.log"
exit 0
