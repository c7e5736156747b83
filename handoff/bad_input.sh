#!/usr/bin/env bash
# usage: handoff/bad_input.sh OUT_DIR [THREADS]
set -u
design=${DESIGN_NAME:?DESIGN_NAME is not set}
here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$1")
threads=${2:-4}
work=$out/bad_input

fail() {
    echo "bad_input: FAIL $*"
    exit 1
}

[ -s "$out/${design}.spef" ] && [ -s "$out/logs/libraries_SS.txt" ] || fail "no finished hand-off views in $out"
rm -rf "$work"
mkdir -p "$work"
# A SPEF cut off after the net that ends past its middle line still parses, but leaves half of the nets without
# parasitics, which the read-back must refuse.
lines=$(wc -l < "$out/${design}.spef")
awk -v middle=$((lines / 2)) '{ print } NR > middle && $1 == "*END" { exit }' "$out/${design}.spef" > "$work/truncated.spef"
nets=$(grep -c '^\*D_NET' "$work/truncated.spef")
total=$(grep -c '^\*D_NET' "$out/${design}.spef")

HANDOFF_DIR=$out WORK=$work SPEF=$work/truncated.spef MODE=func \
    timeout 1800 sta -no_init -no_splash -threads "$threads" -exit "$here/read_timing.tcl" > "$work/read_timing.log" 2>&1
status=$?
grep -E '^(read_timing: |Error)' "$work/read_timing.log" | sed 's/^/  /'
if [ $status -eq 0 ] && grep -q '^read_timing: PASS$' "$work/read_timing.log" && ! grep -Eq '^(Error|\[ERROR)' "$work/read_timing.log"; then
    fail "the read-back passed a SPEF with $nets of its $total nets"
fi
echo "bad_input: PASS, the read-back refused a SPEF with $nets of its $total nets (exit $status)"
