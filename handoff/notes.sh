#!/usr/bin/env bash
# usage: handoff/notes.sh OUT_DIR FLOW_RESULTS SECONDS
set -eu
design=${DESIGN_NAME:?DESIGN_NAME is not set}
out=$1
results=$2
seconds=$3
root=$(cd "$(dirname "$0")/.." && pwd)
logs=$out/logs

for log in write_views write_sdc_func write_sdc_shift check_gds read_back read_back_pg read_timing_func read_timing_shift; do
    grep -q ': PASS$' "$logs/$log.log" || { echo "notes: FAIL no finished $logs/$log.log" >&2; exit 1; }
done

line() {
    sed -n "s/^$1//p" "$logs/$2" | head -1
}

results_of() {
    local tool=$1
    shift
    for log in "$@"; do
        grep '^[a-z_]*: ' "$logs/$log.log" | grep -v ': PASS$' | sed "s/^[a-z_]*: /  $tool: /"
    done
}

corner() {
    local model=$out/${design}_$1.lib
    printf '%s V, %s C' "$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' "$model")" \
        "$(sed -n 's/^ *nom_temperature *: *\([0-9.]*\);/\1/p' "$model" | sed 's/\.0$//')"
}

size() {
    numfmt --to=iec --suffix=B "$(stat -c %s "$out/$1")"
}

commit=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
modified=$(git -C "$root" status --porcelain 2> /dev/null | wc -l)
unloaded=$(sed -n 's/^Found \([0-9]*\) unannotated drivers\./\1/p' "$logs/annotation.txt")
unloaded_ports=$(tail -n +2 "$logs/annotation.txt" | grep -v '^Found' | grep -vc / || true)
unloaded_macros=$(grep -c 'u_macro/' "$logs/annotation.txt" || true)
unloaded_cells=$(grep / "$logs/annotation.txt" | grep -v 'u_macro/' | tr -d ' ' | paste -sd ' ' -)
read -r to_macros from_macros <<< "$(sed -n 's/^read_timing: \([0-9]*\) port paths end and \([0-9]*\) start at.*/\1 \2/p' "$logs/read_timing_func.log")"
if [ "$to_macros" -eq 0 ] && [ "$from_macros" -eq 0 ]; then
    macro_paths="No port path starts or ends at a macro, so the models take
  no arc from the macros' typical view. Only the load of the macro clock
  pins on the clock tree comes from it."
else
    macro_paths="$to_macros port paths end and $from_macros start at a macro,
  and their arcs are estimates in all three models."
fi
macro_library=$(grep -F "/$(head -1 "$logs/macros.txt").lib" "$logs/libraries_SS.txt")
macro_corner="$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' "$macro_library") V, $(sed -n 's/^ *nom_temperature *: *\([0-9.]*\);/\1/p' "$macro_library" | sed 's/\.0*$//') C"
stripes=$(sed -n 's/^write_views: the M9 mesh is \([0-9]*\) shapes.*/\1/p' "$logs/write_views.log")

cat << EOF
Hand-off views of ${design}

These views were written by make handoff (handoff/views.sh) in $seconds s from
$results/6_final.odb
(sha1 $(sha1sum "$results/6_final.odb" | cut -c1-12), $(date -r "$results/6_final.odb" '+%Y-%m-%d %H:%M')) and the files beside it,
with checkout $commit ($modified files modified or untracked). Times are in ps and
capacitances in fF, as in the kit's Liberty.

file                     size    contents
${design}.gds            $(printf '%-7s' "$(size ${design}.gds)") the flow's merged layout, fill, decap and tap cells included
${design}.lef            $(printf '%-7s' "$(size ${design}.lef)") abstract: outline, pins, obstructions, VDD and VSS on M9
${design}.v              $(printf '%-7s' "$(size ${design}.v)") netlist without supplies and physical-only cells
${design}_pg.v           $(printf '%-7s' "$(size ${design}_pg.v)") netlist with every cell and the VDD and VSS connections
${design}_SS.lib         $(printf '%-7s' "$(size ${design}_SS.lib)") timing model, func mode, SS $(corner SS)
${design}_TT.lib         $(printf '%-7s' "$(size ${design}_TT.lib)") timing model, func mode, TT $(corner TT)
${design}_FF.lib         $(printf '%-7s' "$(size ${design}_FF.lib)") timing model, func mode, FF $(corner FF)
${design}.spef           $(printf '%-7s' "$(size ${design}.spef)") OpenRCX parasitics with the kit's rules, one RC corner
${design}_func.sdc       $(printf '%-7s' "$(size ${design}_func.sdc)") constraints of the functional mode
${design}_shift.sdc      $(printf '%-7s' "$(size ${design}_shift.sdc)") constraints of scan shift and capture

Read back
$(results_of KLayout check_gds)
$(results_of OpenROAD read_back read_back_pg | awk '!seen[$0]++')
$(results_of OpenSTA read_timing_func read_timing_shift)

Abstract
  The obstructions cover the whole outline on M1 to M8 and on the implant
  layers. M9 carries no obstruction, because its only shapes are the
  $stripes VDD and VSS pin stripes, where the chip grid connects.
  The kit LEFs that the abstract and the netlists need are listed in
  logs/lefs.txt, and the Liberty files of each corner in
  logs/libraries_SS.txt, logs/libraries_TT.txt and logs/libraries_FF.txt.

Constraints
  The port budgets count from the clock arrival at a reference pin, the
  register nearest the mean clock arrival at SS with the extracted
  parasitics. Sign-off finds that register again at each corner, so the
  copies here hold the SS choice:
    func, clk       $(line 'write_sdc: clk reference pin ' write_sdc_func.log)
    func, ring_clk  $(line 'write_sdc: ring_clk reference pin ' write_sdc_func.log)
    shift, clk      $(line 'write_sdc: clk reference pin ' write_sdc_shift.log)
  Two constructs of the sign-off sources serve only the flow and sign-off
  and are replaced: the sign-off helper that looks up the reference
  register, whose result is written in as -reference_pin, and the
  condition around set_propagated_clock, which now applies always.

Parasitics
  The kit's OpenRCX rules hold one process corner, so the same SPEF serves
  the SS, TT and FF models and a chip-level analysis at every corner.
  $unloaded drivers have no parasitics because nothing loads their nets:
    unused input port bits     $unloaded_ports
    unused macro read bits     $unloaded_macros
    other cell outputs         $unloaded_cells

Estimates
  The SRAM macros have only abstract views in the kit. Their LEF holds pins
  and obstructions, their Liberty one typical corner ($macro_corner), and the
  GDS holds each of them as an empty cell of the macro's name, which the
  real layout must replace before DRC, LVS or tape-out.
  $macro_paths
  The models leave out the derates of the constraints (5% on cells and
  nets, 10% on the macros), which the chip's own analysis must apply.
EOF
