#!/usr/bin/env bash
# usage: handoff/integration_figures.sh BUILD_DIR [WORK_DIR] [THREADS]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
design=$(sed -n 's/^export DESIGN_NAME = //p' "$root/design/config.mk")
export DESIGN_NAME=$design

fail() {
    echo "integration_figures: FAIL $*"
    exit 1
}

need() {
    [ -s "$1" ] || fail "no $1"
}

[ $# -ge 1 ] || fail "usage: handoff/integration_figures.sh BUILD_DIR [WORK_DIR] [THREADS]"
build=$(realpath -m "$1")
work=$(realpath -m "${2:-$(mktemp -d)}")
threads=${3:-4}
results=$build/flow/results/asap7/$design/base
reports=$build/flow/reports/asap7/$design/base
platform=$build/platform/asap7
handoff=$build/handoff
mkdir -p "$work" || fail "could not make $work"
case "$work/" in
    "$build"/*) fail "the work folder $work lies inside the build folder" ;;
esac

for tool in openroad python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
need "$results/6_final.odb"
need "$results/6_final.spef"
need "$platform/config.mk"
echo "integration_figures: $results/6_final.odb, $(date -r "$results/6_final.odb" '+%Y-%m-%d %H:%M')"
openroad="timeout 3600 openroad -no_init -no_splash -threads $threads -exit"

# An openroad step passes when it exits cleanly and ends with its PASS line.
run() {
    local name=$1
    shift
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^[A-Za-z]' "$work/$name.log" | grep -Ev '^(\[|OpenROAD|Features|This program|License|Warning)' \
        | grep -v ': PASS' | grep -E ': ' | sed 's/^/  /'
    [ $status -eq 0 ] || fail "$name exited with $status (log $work/$name.log)"
    grep -q ': PASS' "$work/$name.log" || fail "$name did not finish (log $work/$name.log)"
}

# outline, pins, supply stripes, clock entry
echo "layout"
ODB=$results/6_final.odb run layout $openroad "$here/integration_layout.tcl"

# port slacks against the hand-off constraints at SS and FF, and at FF also against the sign-off's own
# constraints, which choose their reference register again there
need "$handoff/${design}_func.sdc"
need "$handoff/${design}_shift.sdc"
for mode in func shift; do
    for corner in WC BC; do
        echo "ports, $mode, $corner, hand-off constraints"
        ODB=$results/6_final.odb SPEF=$handoff/${design}.spef PLATFORM_DIR=$platform PROJECT_ROOT=$root WORK=$work \
            CORNER=$corner MODE=$mode SDC=$handoff/${design}_$mode.sdc \
            run timing_${mode}_$corner $openroad "$here/integration_timing.tcl"
    done
    echo "ports, $mode, BC, sign-off constraints"
    ODB=$results/6_final.odb SPEF=$handoff/${design}.spef PLATFORM_DIR=$platform PROJECT_ROOT=$root WORK=$work \
        CORNER=BC MODE="$mode sign-off" SDC=$root/constraints/${design}_$mode.sdc \
        run timing_${mode}_BC_signoff $openroad "$here/integration_timing.tcl"
done

# clk from the build's own clock-tree check, ring_clk from the same check run here
need "$build/own/clock_tree.log"
echo "clk, own clock-tree check of the build"
grep -E '^(clock_tree: |(register|macro|gate|sinks|root|trunk|branch|tap|node|leaves|total) |  )' "$build/own/clock_tree.log" \
    | sed 's/^/  /'
for corner in WC BC; do
    echo "ring_clk, clock-tree check, $corner"
    ODB=$results/6_final.odb SPEF=$results/6_final.spef PLATFORM_DIR=$platform CORNER=$corner CLOCK=ring_clk \
        run ring_clock_$corner $openroad "$root/scripts/clock_tree.tcl"
    grep -E '^(register|macro|gate|sinks|  ) ' "$work/ring_clock_$corner.log" | sed 's/^/  /'
done

# hand-off views
need "$handoff/notes.txt"
echo "hand-off views"
for corner in SS TT FF; do
    need "$handoff/${design}_$corner.lib"
done
python3 "$here/integration_models.py" "$handoff/${design}_SS.lib" "$handoff/${design}_TT.lib" "$handoff/${design}_FF.lib" \
    | sed 's/^/  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "could not read the timing models"
sed -n 's/^These views were written by make handoff (handoff\/views.sh) in \([0-9]*\) s from$/  written in \1 s/p' \
    "$handoff/notes.txt"
grep -E '^ +(func|shift), ' "$handoff/notes.txt" | sed 's/^ */  reference /'
(cd "$handoff" && ls -l --block-size=K ${design}* | awk '{ print "  " $5, $9 }')

# The bad-input test writes beside the views, so it runs on a copy without the GDS.
rm -rf "$work/views"
mkdir -p "$work/views"
cp -r "$handoff/logs" "$handoff"/${design}.{v,spef} "$handoff"/${design}_*.{sdc,lib} "$work/views/" || fail "could not copy the views"
bash "$here/bad_input.sh" "$work/views" "$threads" | grep '^bad_input' | sed 's/^/  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the bad-input test of the read-back failed"

# scan chains: lengths from the stitch report, inversion from the scan shift check's trace
need "$reports/scan_chains.txt"
need "$build/scan_shift/chains.txt"
echo "scan chains"
sed 's/^ */  stitch report: chain /' "$reports/scan_chains.txt"
ends=$(awk '{ print $3; print $4 }' "$reports/scan_chains.txt" | grep -E 'u_ring\.u_port\.|_sync\.' | tr '\n' ' ')
echo "  chain ends in the ring node's port or on a synchronizer: ${ends:-none}"
awk '$1 == "chain" { key = $3 " " ($4 ? "inverting" : "not inverting"); count[key]++; chains[key] = chains[key] " " $2; total += $3 }
    $1 == "registers" { registers = $2 }
    END { for (key in count) print "  trace:", count[key], "chains of", key ":" chains[key]
          print "  trace:", total, "flip-flops in chains,", registers, "scan flip-flops" }' "$build/scan_shift/chains.txt"

# sign-off report and the own checks beside it
need "$build/signoff/$design/report.json"
need "$build/signoff/$design/power/instances.tsv"
echo "sign-off"
python3 "$here/integration_signoff.py" "$build/signoff/$design" "$root/signoff/$design.limits.toml" | sed 's/^/  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "could not read the sign-off report"
echo "  $(tail -1 "$build/signoff_full.log")"
for log in "$build"/own/*.log; do
    echo "  own check $(basename "$log" .log): $(grep -E '^[a-z_]+: (PASS|FAIL)' "$log" | tail -1)"
done

echo "integration_figures: PASS"
