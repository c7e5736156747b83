# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![routed design](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst and the project's own checks in doc/checks.rst.

## Status

The design is not signed off. RTL freeze is declared at commit 23269bc; the later RTL changes, each with its reason, are listed in the specification's RTL freeze section. The latest complete run is signoff-1: `make signoff` from a clean checkout of commit 1127211 (RTL of 23269bc), built to GDS (detailed routing was restarted once by the same make after an out-of-memory kill) and judged by the sign-off command in both modes at every corner. It ended in SIGNOFF FAIL; with the pending list written from it, the same databases give SIGNOFF OPEN (24 passed), so every miss is listed in signoff/pending with its figure, the project's own checks under keys without a colon. The figures below come from that run unless the row names another. Commits after 1127211 change the bench, the RTL (three changes after the freeze) and the flow; none of them has been routed in detail or signed off, and the RTL of 2c393ae has been taken through global routing only (runs/place-5.rst).

The design is one flat level, so flat timing across a hierarchy does not apply.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | -146.0 ps, all into the bank macros' write data (267 of 17,539 endpoints); worst register endpoint +106.7 ps | run signoff-1, commit 1127211 |
| hold at sign-off, every mode and corner | 0 | -23.1 ps (shift, SS) on 12 endpoints from scan_in and data ports; -22.5 ps in func mode on 2 | run signoff-1 |
| setup margin after placement | 120 ps | +116.3 ps, missed by 3.7 ps | run signoff-1 |
| setup margin after the clock tree | 70 ps | -1.2 ps, missed by 71.2 ps | run signoff-1 |
| setup margin after global route | 35 ps | -76.8 ps, missed by 111.8 ps | run signoff-1 |
| hold cells | | 4,070 hold buffers after the tree | run signoff-1 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps | 461.1 / 301.2 ps | run signoff-1 |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 88.4 / 71.7 ps | run signoff-1 |
| clock-pin slew at TT (sign-off) | 60 ps | 184 ps on 32 pins | run signoff-1 |
| slew and capacitance (sign-off) | Liberty and SDC limits | capacitance passes; 161 slew misses at SS, worst 403 ps against 320 | run signoff-1 |
| cells at synthesis | about 50,000 | 57,955 (7,657 flip-flops); 50,298 at the first synthesis | run signoff-1; run synthesis-1 |
| outline | 3:2, 53% starting utilization | core 302.9 x 200.3 um, die 307.0 x 204.7 um, 53.1% | run signoff-1 |
| macros placed | 16 | 16 | run signoff-1 |
| SLVT share, and LVT or RVT clock cells | at most 35% | 11.9% of 67,548 logic instances; three SLVT wire buffers on the clk root net (signoff/pending) | run signoff-1 |
| scan | 24 chains within 5%, none ending on a synchronizer | 24 chains of 319 to 320 flip-flops; chains end on core registers | run signoff-1 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-1 |
| no unknown control output after reset (own check, Icarus) | none | pass | run signoff-1 (RTL of 23269bc) |
| global routing | no overflow | no overflow after 1 extra iteration, 1,098,465 um | run signoff-1 |
| detailed routing | no violation | no violation after 8 iterations (68.6 minutes on 8 threads), 971,511 um | run signoff-1 |
| DRC, LVS (sign-off) | clean | pass | run signoff-1 |
| static IR drop (sign-off) | 2.5% | pass | run signoff-1 |
| power at the typical corner (sign-off, workload run) | | 91.45 mW, an estimate (macro powers from the specification) | run signoff-1 |
| global route against extraction (own check) | capacitance within 5%, slack within 30 ps | +0.47%; 88.8 ps | run signoff-1 |
| gate-level simulation (sign-off) | every run passes | random seed 1 fails on both netlists (a bench fault); with the bench of ea1c66d every run passes on both netlists of signoff-1 (`signoff run --only gatesim`) | run signoff-1 |
| sustained event rate | 1,000 permille | 991 permille (signoff/pending) | run signoff-1 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-1 |
| send to grant | 7 cycles | 5 cycles | run signoff-1 |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-1 |
| bench runs | 12 of 12 pass | 12 of 12 pass | run signoff-1; `make bench` at 2f11f66 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 (3 survivors, below) | `signoff run --only lock,design,bench,coverage,mutants` at 2f11f66 |
| coverage | 90% of lines and of branches | 99.5% of lines, 98.8% of branches | the same run at 2f11f66 |

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with three later changes that each have a reason;
- the specification, interface, design review table (DR-1 to DR-17), integration notes, models, flow and checks in doc/;
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs;
- the testbench: 12 of 12 runs pass, with directed cases for the intake rotation, ring reads inside a packet stream, the base thermometer from memory, every stop position of the base and SACK ranges half the PSN space away; mutants (29 of 30, 18 of 20) and coverage (99.5% of lines, 98.8% of branches) pass and run in CI;
- the technology set-up, constraints for the func and shift modes, and the flow on the designed floorplan to GDS, with the scan swap, 24 stitched chains, the clock tree, clean detailed routing, and DRC, LVS and IR drop passing at sign-off;
- `make signoff` from a clean checkout to GDS and a complete sign-off run (signoff-1, runs/signoff-1.rst), with the pending list written from it;
- the layer RC table fitted to the extraction of the routed block (flow/layer_rc.tcl, from `scripts/rc_table.py`);
- the own checks for scan shift, four-state reset, clock insertion and skew, and global route against extraction, each with a bad-input test that was seen to fail (`make test-checks`);
- CI (`make ci`) from a clean clone with an empty HOME in 19 minutes (commit bfb84df).

Open:
- run signoff-1 ended in SIGNOFF FAIL: setup at SS (-146 ps into the bank macros' write data), hold on 2 (func) and 12 (shift) port endpoints by up to 23 ps, clock-pin slew at TT (184 ps), slew on the loads of high-fanout repair buffers (161 pins at SS), random seed 1 at gate level (a bench fault), and the event-rate goal; it also failed the structure and capacitance checks only because their pending rows from route-2 had nothing left under them, and those rows are removed;
- commits 2ed2b97 (write data without the issue decision, queue spares on pointers), 2c393ae (DR-17), 1b81d34 (LVT clock cells) and 7b36e74 (slew margin in design repair) answer misses of signoff-1 and have not been routed in detail; placement of the RTL of 2c393ae gave +67.2 ps against 120, worse than the +116.3 ps of signoff-1, with the worst paths in the context loop, and the same database through the tree and global route left a hold miss of -14.5 ps after repair and 18% more wire; the causes have not been found (runs/place-5.rst);
- stage margins: placement +116.3 ps against 120, after the tree -1.2 against 70, at global route -76.8 against 35, at sign-off -146.0 against 0;
- the global-route estimate of the worst slack lies 88.8 ps from extraction (limit 30), and 73 endpoints meet the global-route margin but fail after extraction;
- clock insertion (461.1 ps at SS against 350) and skew (88.4 ps at SS against 80) are missed; the latest registers wait behind the pin wire and five delay buffers of the tree builder, and the scripted trunk of the specification is not built (runs/cts-1.rst, runs/cts-2.rst);
- the bench's random run passes with seeds 1, 2, 3, 4, 5, 13 and 17; seeds 7 and 11 still fail in the scoreboard, on its memory and order limit, which the twelve runs do not show;
- three surviving mutants: serial_compare.v:20 (in the end-to-next compare, which after DR-17 changes only ranges that no longer apply, by reasoning and not proof), and timer_scan.v:65 and 68, which by reasoning change only the deadline macro's writes of data it already holds;
- WINDOW_DEPTH 64 is not simulated, because the bench takes no parameter per run;
- cells at synthesis are 57,955, 16% over the planned 50,000, after the loop change added 500 flip-flops;
- the flow is flat and the design has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 19 minutes from a clean clone with an empty HOME (commit bfb84df).

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to that stage, in build/flow |
| `make signoff` | the flow to GDS, then the sign-off command and the own checks (scan shift, four-state reset, clock insertion and skew, SLVT share, global route against extraction) |
| `make test-checks` | the own checks' bad-input tests |
| `make layer-rc RC_RUN="run, commit"` | the layer RC table from the routed database (flow/layer_rc.tcl) |
| `make bench` | the sign-off command's design, bench, coverage and mutant checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
