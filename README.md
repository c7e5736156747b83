# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![placed design](runs/img/placed.png)

The specification is in doc/spec.rst and the ports and registers in doc/interface.rst.

## Status

The design is not signed off. The RTL, testbench, constraints and flow are at full size, and the flow has been taken through detailed placement. The clock tree, routing, the GDS and a complete sign-off run have not been made yet.

Each row names the run and the commit that gave its figure. Commit ee7b3f0 has the RTL of 9ea7f02; the commits after it change documents only.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns) | placed: worst setup slack +46.5 ps, TNS 0 (flow constraints, ideal clock, after placement repair) | run place-3, commit ee7b3f0 |
| setup margin after placement | 120 ps | +46.5 ps: missed by 73.5 ps | run place-3, commit ee7b3f0 |
| margins after CTS, global route, sign-off | 70, 35, 0 ps | not run yet | |
| cells at first synthesis | about 50,000 | 53,528 (7,157 flip-flops, 92 clock gates); 50,298 at the first synthesis | run place-3, commit ee7b3f0; run synthesis-1 |
| macros placed | 16 | 16 | run place-3, commit ee7b3f0 |
| outline | 3:2, 53% starting utilization | core 300.5 x 198.7 um, 53.1% | run place-3, commit ee7b3f0 |
| SLVT share | at most 35% | 12.5% of 58,267 logic instances (placed) | run place-3, commit ee7b3f0 |
| scan | 24 chains within 5% | 24 chains of 298 to 299 flip-flops (0.3%) | run place-3, commit ee7b3f0 |
| sustained event rate | 1,000 permille | 1,006 permille | bench test=workload, commit 9ea7f02 |
| run of different QPs in one bank | 500 permille | 500 permille | bench test=workload, commit 9ea7f02 |
| send to grant | 7 cycles | 5 cycles | bench test=workload, commit 9ea7f02 |
| ACK to first retransmit | 11 cycles | 8 cycles | bench test=workload, commit 9ea7f02 |
| bench runs | 12 of 12 pass | 11 of 12 pass (test=reset_ring fails) | bench, commit 9ea7f02 |
| insertion delay, skew, IR drop, DRC, LVS, hold | 350 ps, 80 ps, 2.5% | not run yet | |

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers;
- the specification, interface, design review table (DR-1 to DR-16) and integration notes in doc/;
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs;
- the technology set-up generated from the installed kit, constraints for the func and shift modes, and the flow through detailed placement on the designed floorplan, with the scan swap and 24 stitched chains;
- `signoff run --early` on the placed database: lock, placement (taps), constrained, exceptions and sdc pass.

Open (each with its row in signoff/pending where the sign-off command judges it):
- the bench run test=reset_ring fails on a limit of the scoreboard's order tracking (signoff/pending); mutants and coverage join CI once every run passes;
- the placed setup slack meets the clock but not the 120 ps placement margin;
- clock tree, routing, GDS, layer RC, IR drop, DRC, LVS and a complete sign-off run have not been made;
- the flow is flat and the design has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench`, then the flow from synthesis through detailed placement, the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took about 40 minutes on 8 threads from a clean clone, with other runs on the machine.

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to that stage, in build/flow |
| `make bench` | the sign-off command's design and bench checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
