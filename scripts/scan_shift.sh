#!/bin/bash
# usage: scripts/scan_shift.sh [ODB] [WORK_DIR]
set -u
design=${DESIGN_NAME:?DESIGN_NAME is not set}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
odb=${1:-$root/build/flow/results/asap7/${design}/base/6_final.odb}
work=${2:-$root/build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM
chains=${SCAN_CHAINS:-24}
threads=${THREADS:-4}

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$odb" ] || fail "no database $odb"
models=$(ls "$root"/models/*.v 2> /dev/null) || fail "no macro models in $root/models"
mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/{netlist.v,netlist.log,chains.txt,cells.v,cells.log,clock_gates.v,scan_chains.svh,build.log,simulation.log}

# netlist and chain trace
ODB=$odb NETLIST=$work/netlist.v CHAINS=$work/chains.txt SCAN_CHAINS=$chains \
    timeout 1200 openroad -no_init -no_splash -threads "$threads" -exit "$here/scan_netlist.tcl" > "$work/netlist.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$work/netlist.v" ] && [ -s "$work/chains.txt" ] ||
    fail "openroad could not write the netlist (exit $status, log $work/netlist.log)"
grep -q '^registers [1-9]' "$work/chains.txt" || fail "the chain trace found no scan flip-flop"
[ "$(grep -c '^chain ' "$work/chains.txt")" -eq "$chains" ] || fail "the chain trace is incomplete"
grep -v '^\(chain\|fault\|registers\) ' "$work/chains.txt" | grep -q . && fail "unparsed line in $work/chains.txt"

# cell models from the kit's Liberty, functions only
liberty=$(ls "$libraries"/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_211120.lib.gz \
    "$libraries"/asap7sc7p5t_INVBUF_{L,R,SL}VT_TT_nldm_220122.lib.gz \
    "$libraries"/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib 2> /dev/null)
[ "$(echo "$liberty" | wc -w)" -eq 15 ] || fail "the kit's 15 TT libraries are not all in $libraries"
script=""
for file in $liberty; do
    script="$script read_liberty -ignore_miss_func $file;"
done
timeout 600 yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null 2>&1 ||
    fail "yosys could not read the Liberty files (log $work/cells.log)"

# Liberty gives the clock gates no function, so each ICG in the netlist gets a latch model.
for master in $(grep -o '^ *ICGx[0-9p]*_ASAP7_75t_[A-Z]* ' "$work/netlist.v" | sort -u); do
    cat >> "$work/clock_gates.v" << EOF
module $master(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
touch "$work/clock_gates.v"

# every cell in the netlist needs a model
for master in $(grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' "$work/netlist.v" | sort -u); do
    grep -q "^module $master(" "$work/cells.v" "$work/clock_gates.v" || fail "no model for $master"
done

# expected chains
{
    echo "localparam int CHAINS = $chains;"
    echo "localparam int LENGTH [CHAINS] = '{$(awk '$1 == "chain" {printf "%s%s", sep, $3; sep=", "}' "$work/chains.txt")};"
    echo "localparam bit PARITY [CHAINS] = '{$(awk '$1 == "chain" {printf "%s%s", sep, $4; sep=", "}' "$work/chains.txt")};"
    echo "localparam int MAX_LENGTH = $(awk '$1 == "chain" && $3 > max {max = $3} END {print max + 0}' "$work/chains.txt");"
} > "$work/scan_chains.svh"
grep -q 'MAX_LENGTH = [1-9]' "$work/scan_chains.svh" || fail "no chain was traced to its end"

# build and run
# shellcheck disable=SC2086
timeout 3600 verilator --binary --timing -j "$threads" -O1 --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" -I"$root/tb" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY --x-assign unique --x-initial unique \
    "$here/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" $models > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$work/obj/Vscan_shift_tb" ] || fail "verilator could not build the simulation (exit $status, log $work/build.log)"
timeout 1200 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "simulation exited with $status (log $work/simulation.log)"

# verdict
faults=$(grep -c '^fault ' "$work/chains.txt")
grep '^fault ' "$work/chains.txt" | sed 's/^fault \(\S*\) /scan_shift: FAIL trace, chain \1: /'
grep '^scan_shift: FAIL' "$work/simulation.log"
grep '^scan_shift: pass' "$work/simulation.log" | head -3
echo "scan_shift: $(grep -c '^scan_shift: pass' "$work/simulation.log") chains pass, log $work/simulation.log"
[ "$faults" -eq 0 ] || fail "$faults faults in the chain trace"
grep -q '^scan_shift: FAIL' "$work/simulation.log" && fail "the shift simulation found wrong chains"
grep -q '^scan_shift: PASS' "$work/simulation.log" || fail "no pass line in $work/simulation.log"
echo "scan_shift: PASS"
