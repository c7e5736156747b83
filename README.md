# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![Routed block of run signoff-5 (commit f10bbdb, release 1.0), drawn from its final database by make routed-picture: the 16 macros by kind, standard-cell area per 4 um tile, and the clock distribution from the clk pin through the root and split buffers to the four branch buffers and their 28 taps](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst (with what a new block sets and what it inherits), the project's own checks in doc/checks.rst and the notes for chip integration, with the hand-off views, in doc/integration.rst.

## Release 1.0

Release 1.0 is commit f10bbdb. `make signoff` from a clean checkout of it is run signoff-5 (runs/signoff-5.rst), which built the block to GDS in 1 hour 25 minutes on 8 threads, wrote and read back the hand-off views, and was judged by the sign-off command in both modes at every corner. **Release 1.0 is not signed off**: the run ended in SIGNOFF FAIL (26 passed; failed: slack, only on three pending rows of shift-mode hold under which nothing fails any more; open: goals). Setup and hold pass in both modes at every corner (+28.6 ps setup at SS, +4.9 ps hold at FF), and slew, capacitance, clock-pin slew, port skew, DRC, LVS and static IR drop pass. What is left is the event-rate goal (991 permille against 1,000) and two of the project's own checks, each just at its limit: clock insertion 350.0 ps against 350 at SS, and the global-route estimate 30.7 ps from extraction against 30. Each stands in signoff/pending with its figure and cause, and the list was checked against the run. The run before it, signoff-4 of commit 6882a31 (runs/signoff-4.rst), found the two causes that signoff-5's flow fixes.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | +28.6 ps (`u_pipe.buffer_bank[1]` into `u_pipe.c_base_thermometer[8]`); both modes, every corner pass | run signoff-5, commit f10bbdb |
| hold at sign-off, every mode and corner | 0 | pass in both modes at every corner (+4.9 ps at FF) | run signoff-5 |
| setup margin after placement | 120 ps | +135.3 ps | run signoff-5 |
| setup margin after the clock tree | 70 ps | -0.6 ps; the context loop +108.9 ps in signoff-4, the miss in port paths behind hold cells | run signoff-5; run signoff-4, commit 6882a31 |
| setup margin after global route | 35 ps | +36.3 ps after the stage's repair (-28.5 ps before) | run signoff-5 |
| routed, extracted, before and after the ECO | 10 ps (ECO margin) | +9.0 ps, +18.3 ps after 2 swaps | run signoff-5 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps | 350.0 / 228.2 ps (open at SS, at the register `u_pipe.c_state[179]`; macros 298.9 to 340.6 ps) | run signoff-5 |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 51.1 / 36.2 ps | run signoff-5 |
| clock-pin slew at TT (sign-off) | 60 ps | 24.5 ps | run signoff-5 |
| slew and capacitance (sign-off) | Liberty and SDC limits | pass at every corner (worst slew 290.1 ps at SS against 320) | run signoff-5 |
| cells at synthesis | 58,182 planned at WINDOW_DEPTH 128 (specification, Parameters) | 57,171 (7,711 flip-flops); 50,298 at the first synthesis | run signoff-5; run synthesis-1 |
| outline | die at most 63,200 um2, 3:2 | die 307.8 x 205.2 um (63,161 um2), core 61,006 um2, fixed at 744 rows, 52.7% starting utilization | run signoff-5 |
| macros placed | 16 | 16 | run signoff-5 |
| SLVT share, and LVT or RVT clock cells | at most 35% | pass, no SLVT clock cell (25.6% of logic instances after placement) | run signoff-5 |
| scan | 24 chains within 5%, none ending on a synchronizer | pass, 321 and 322 flip-flops | run signoff-5 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-5 |
| no unknown control output after reset (own check, Icarus) | none | pass | run signoff-5 |
| global routing | no overflow | no overflow after 1 extra iteration, 1,184,503 um | run signoff-5 |
| detailed routing | no violation | no violation after 10 iterations (28.6 minutes on 8 threads, 16.3 GB), 1,058,661 um | run signoff-5 |
| DRC, LVS (sign-off) | clean | pass (DRC in the windows the deck ran) | run signoff-5 |
| static IR drop (sign-off) | 2.5% | 2.17% on VDD, 1.95% on VSS | run signoff-5 |
| power at the typical corner (sign-off, workload run) | | 92.99 mW, an estimate that counts each macro twice: 18.90 mW of cells, 44.70 mW of macro Liberty power and 29.40 mW of the specification's macro power added per instance | run signoff-5 |
| global route against extraction (own check) | capacitance within 5%, worst slack within 30 ps, no path meeting the global-route margin failing after extraction | +0.58% (pass); 39.6 against 9.0 ps, 30.7 ps apart (open); no such path (pass) | run signoff-5 |
| hand-off views (own read-back) | every view read back | pass, 248 s | run signoff-5 |
| gate-level simulation (sign-off) | every run passes | pass | run signoff-5 |
| sustained event rate | 1,000 permille | 991 permille (signoff/pending) | run signoff-5 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-5 |
| send to grant | 7 cycles | 5 cycles | run signoff-5 |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-5 |
| bench runs | 12 of 12 pass | 12 of 12 pass, random seeds 1, 7 and 11 | run signoff-5 |
| mutants | 26 of 30, 14 of 20 in control logic | pass (29 of 30, 18 of 20); the 3 survivors proven equivalent at their module boundary (runs/mutants-1.rst) | run signoff-5 |
| coverage | 90% of lines and of branches | pass (99.5% of lines, 98.8% of branches) | run signoff-5 |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with four later changes that each have a reason, the last forming the completion word in W1 so that only the recurrence closes in the context loop;
- the specification, interface, design review table (DR-1 to DR-17, RV-1 to RV-7 and CR-1 to CR-7), integration notes from the release run, models, flow and checks in doc/;
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs;
- the testbench: 12 of 12 runs pass, random seeds 1, 7 and 11 in every bench run, the RV-4 case; the bench also passes at WINDOW_DEPTH 64 (`make bench-depth64`, runs/depth64-1.rst); mutants, coverage and gate-level simulation pass;
- the three surviving mutants proven equivalent at their module boundary by k-induction (`make mutant-proofs`), each with a control that fails;
- the flow to GDS on the outline fixed at RTL freeze, split into the inherited part (`platform/`, `flow/flow.mk` and the hooks, the layer RC table, the stage margins) and the block's own configuration (`design/`), as doc/flow.rst describes;
- the branch-and-tap clock distribution of the revised plan: insertion 454.0 to 350.0 ps and skew 102.6 to 51.1 ps at SS against signoff-3, the macros balanced to the register mean, the context loop on one branch and meeting the tree's margin, clock-pin slew passing;
- setup and hold at sign-off in both modes at every corner, slew and capacitance (371 pins in signoff-2, 22 in signoff-3, none since signoff-4), DRC, LVS, IR drop and the global-route margin (run signoff-5);
- the hand-off views (`make handoff`, run by `make signoff`): GDS, a block LEF that allows the mirrors about X and Y, netlists, Liberty at SS, TT and FF written without the input driving cell, SPEF and both SDCs, each read back by its tool;
- the own checks for scan shift, four-state reset, clock insertion and skew by budget stage, global route against extraction and the hand-off views, each with a bad-input test that was seen to fail (`make test-checks`, `make handoff-bad-input`);
- CI (`make ci`) from a clean clone with an empty HOME in 14 to 16 minutes (commits ec7a467, 686d64f and f6dc75b; the commits after f6dc75b change only records, documents and the pending list).

Open:
- release 1.0 is not signed off (run signoff-5, SIGNOFF FAIL, with the event-rate goal open);
- clock insertion 350.0 ps at SS against 350, at C-stage registers on the loop's branch; the split and branch stage takes 112.4 ps against its 95 ps line;
- the tree stage's margin: -0.6 ps after its repair against 70, in port paths whose hold cells (up to 159 ps, from the port hold margin) consume their setup (runs/signoff-4.rst, runs/tree-loss-1.rst);
- the global-route estimate is 30.7 ps optimistic against extraction (limit 30) on the C stage's high-fanout nets, which gain pin-access vias in detailed routing; a via scale per cut layer does not move it (runs/slew-1.rst, runs/rcfit-1.rst);
- the event rate is 991 permille against 1,000; an intake change reaches 1,000 but fails further random seeds (runs/rate-1.rst);
- the bench's scoreboard fails falsely on random seed 41 (traced: the design follows the specification there); the scoreboard change landed after release 1.0 passes seeds 25 to 50 otherwise, 28, 32 and 36 among them (runs/scoreboard-1.rst);
- the mutant proofs rest on the invariant next PSN less base at most the window depth, which is not proven on the RTL, and the timer proof holds scan_en at 0;
- power is reported at the typical corner only, and the sign-off's total counts each macro twice (above).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 14 minutes from a clean clone with an empty HOME at commit f6dc75b.

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to that stage, in build/flow |
| `make signoff` | the flow to GDS, then the sign-off command and the own checks (scan shift, four-state reset, clock insertion and skew, SLVT share, global route against extraction, hand-off views) |
| `make handoff` | the hand-off views from the final database, each read back (build/handoff) |
| `make routed-picture PICTURE_RUN="run NAME, commit HASH"` | the README's layout picture from the final database |
| `make bench-depth64`, `make synth-depth64` | the bench and synthesis at WINDOW_DEPTH 64 (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants (outside CI) |
| `make test-checks` | the own checks' bad-input tests |
| `make layer-rc RC_RUN="run, commit"` | the layer RC table from the routed database (flow/layer_rc.tcl) |
| `make bench` | the sign-off command's design, bench, coverage and mutant checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
