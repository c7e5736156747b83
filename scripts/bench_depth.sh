#!/bin/bash
# usage: scripts/bench_depth.sh DEPTH [WORK_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
depth=${1:-}
work=${2:-$root/build/bench_depth$depth}
threads=${THREADS:-4}

fail() {
    echo "bench_depth: FAIL $*"
    exit 1
}

source "$root/scripts/bench_functions.sh" || fail "cannot read scripts/bench_functions.sh"

[ -n "$depth" ] || fail "no window depth given"
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
cd "$root" || fail "no project root"

# sources, runs and the clock period from design.json
python3 - "$work" << 'EOF' || fail "cannot read design.json"
import json
import sys

design = json.load(open("design.json"))
bench = design["bench"]
work = sys.argv[1]
with open(work + "/rtl.txt", "w") as out:
    out.write("\n".join(design["files"]) + "\n")
with open(work + "/bench.txt", "w") as out:
    out.write("\n".join(bench["files"]) + "\n")
with open(work + "/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(work + "/settings.txt", "w") as out:
    out.write("%s %s %s %s\n" % (design["top"], bench["top"], design["clocks"][0]["period_ns"], bench["seconds"]))
EOF
read -r design_top bench_top period seconds < "$work/settings.txt"

# The bench may not override the design's parameters, so the top is copied with another default.
mkdir -p "$work/rtl"
sources=""
while read -r file; do
    if [ "$(basename "$file" .v)" = "$design_top" ]; then
        sed "s/^\( *parameter WINDOW_DEPTH = \)128\b/\1$depth/" "$file" > "$work/rtl/$design_top.v"
        grep -q "^ *parameter WINDOW_DEPTH = $depth\b" "$work/rtl/$design_top.v" ||
            fail "no WINDOW_DEPTH = 128 default in $file"
        file=$work/rtl/$design_top.v
    fi
    sources="$sources $file"
done < "$work/rtl.txt"
bench_sources=$(tr '\n' ' ' < "$work/bench.txt")

write_cell_models "$work/cells.v"

# build
rm -rf "$work/obj" "$work"/run_*.log
# shellcheck disable=SC2086
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe --prefix Vbench --top-module "$bench_top" \
    -o bench --output-groups "$threads" --output-split-cfuncs 1000 -DBENCH_WINDOW_DEPTH="$depth" --Mdir "$work/obj" \
    -I"$root/tb" -I"$root/rtl" "$work/cells.v" "$root"/models/*.v $sources $bench_sources > "$work/verilate.log" 2>&1 ||
    fail "verilator could not build the bench (log $work/verilate.log)"

# The bench's main process becomes one long C++ function that takes minutes to optimize, so it is compiled without.
long=$(basename "$(ls -S "$work"/obj/Vbench___024root__*.cpp | head -1)" .cpp)
printf 'VM_CLASSES_FAST := $(filter-out %s,$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' "$long" "$long" \
    >> "$work/obj/Vbench_classes.mk"
make -s -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 ||
    fail "the bench did not compile (log $work/compile.log)"

# runs
run_one() {
    local index=$1
    local arguments=$2
    local log=$work/run_$index.log
    local start
    local status
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$seconds" "$work/obj/bench" +verilator+seed+1 $arguments +period_ns="$period" > "$log" 2>&1
    status=$?
    echo "$(( ($(date +%s%N) - start) / 1000000 ))" > "$log.ms"
    echo "$status" > "$log.status"
}

index=0
while read -r arguments; do
    index=$((index + 1))
    wait_for_slot "$threads"
    run_one "$index" "$arguments" &
done < "$work/runs.txt"
wait

passed=0
total=0
index=0
while read -r arguments; do
    index=$((index + 1))
    total=$((total + 1))
    log=$work/run_$index.log
    status=$(cat "$log.status" 2> /dev/null || echo missing)
    verdict=FAIL
    if [ "$status" = 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    fi
    [ "$status" = 124 ] && verdict="FAIL (time-out after $seconds s)"
    echo "bench_depth: $verdict $arguments, $(cat "$log.ms" 2> /dev/null || echo '?') ms, log $log"
    grep '^FIGURE ' "$log" | sed 's/^/    /'
    [ "$verdict" = PASS ] || grep -m 3 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/    /'
done < "$work/runs.txt"

echo "bench_depth: $passed of $total runs passed at WINDOW_DEPTH $depth"
[ "$passed" -eq "$total" ]
