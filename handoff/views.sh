#!/usr/bin/env bash
# usage: handoff/views.sh OUT_DIR FLOW_RESULTS PLATFORM_DIR [THREADS]
set -u
design=${DESIGN_NAME:?DESIGN_NAME is not set}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=$(realpath -m "$1")
results=$(realpath -m "$2")
platform=$(realpath -m "$3")
threads=${4:-4}
start=$(date +%s)

fail() {
    echo "handoff: FAIL $*"
    exit 1
}

# A step passes only when its tool exits cleanly, prints no error and ends with its own PASS line.
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    "$@" > "$out/logs/$name.log" 2>&1
    local status=$?
    echo "handoff: $name, $(($(date +%s) - begin)) s"
    grep -E '^[a-z_]+: ' "$out/logs/$name.log" | sed 's/^/  /'
    [ $status -eq 0 ] || fail "$name exited with $status (log $out/logs/$name.log)"
    grep -Eq '^(Error|\[ERROR)' "$out/logs/$name.log" && fail "$name reported an error (log $out/logs/$name.log)"
    grep -Eq "^[a-z_]+: PASS$" "$out/logs/$name.log" || fail "$name did not finish (log $out/logs/$name.log)"
}

for tool in openroad sta; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
python=${PYTHON_EXE:-python3}
$python -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"
for file in 6_final.odb 6_final.gds 6_final.spef; do
    [ -s "$results/$file" ] || fail "no $results/$file"
done
for file in 6_final.gds 6_final.spef; do
    [ "$results/$file" -ot "$results/6_final.odb" ] && fail "$results/$file is older than 6_final.odb"
done
[ -f "$platform/config.mk" ] || fail "no platform configuration $platform/config.mk"
rules=$platform/rcx_patterns.rules
[ -f "$rules" ] || fail "no extraction rules $rules"

# The kit's extraction rules hold a single process corner, so one SPEF serves every timing corner.
rc_corners=$(awk '$1 == "DensityRate" { print $2 }' "$rules")
[ "$rc_corners" = 1 ] || fail "the rules $rules hold '$rc_corners' corners, and the hand-off writes one SPEF"

mkdir -p "$out"
rm -rf "$out/logs" "$out/bad_input" "$out"/${design}* "$out/notes.txt"
mkdir -p "$out/logs"
cp "$results/6_final.gds" "$out/${design}.gds" || fail "could not copy the GDS"
cp "$results/6_final.spef" "$out/${design}.spef" || fail "could not copy the SPEF"

export FLOW_RESULTS=$results PLATFORM_DIR=$platform HANDOFF_DIR=$out PROJECT_ROOT=$root
openroad="timeout 1800 openroad -no_init -no_splash -threads $threads -exit"
sta="timeout 1800 sta -no_init -no_splash -threads $threads -exit"

# views
step write_views $openroad "$here/write_views.tcl"
read -r width height <<< "$(sed -n 's/^write_views: outline //p' "$out/logs/write_views.log")"
read -r instances physical logical <<< "$(sed -n 's/^write_views: instances \([0-9]*\) physical \([0-9]*\) logical \([0-9]*\)$/\1 \2 \3/p' "$out/logs/write_views.log")"
[ -n "${height:-}" ] && [ -n "${logical:-}" ] || fail "unparsed outline or instance count in $out/logs/write_views.log"
MODE=func step write_sdc_func $openroad "$here/write_sdc.tcl"
MODE=shift step write_sdc_shift $openroad "$here/write_sdc.tcl"
for corner in SS TT FF; do
    CORNER=$corner step write_model_$corner $openroad "$here/write_model.tcl"
done

# read-back, each view by the tool that uses it
step check_gds $python "$here/check_gds.py" "$out/${design}.gds" "$width" "$height" "$out/logs/macros.txt" "$physical"
OUTLINE="$width $height" NETLIST=$out/${design}.v INSTANCES=$logical SUPPLIES=0 \
    step read_back $openroad "$here/read_back.tcl"
OUTLINE="$width $height" NETLIST=$out/${design}_pg.v INSTANCES=$instances SUPPLIES=1 \
    step read_back_pg $openroad "$here/read_back.tcl"
MODE=func step read_timing_func $sta "$here/read_timing.tcl"
MODE=shift step read_timing_shift $sta "$here/read_timing.tcl"

seconds=$(($(date +%s) - start))
bash "$here/notes.sh" "$out" "$results" "$seconds" > "$out/notes.txt" || fail "could not write the notes"
echo "handoff: PASS, views in $out ($seconds s)"
