# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![Routed block of run signoff-12 (commit 6e20488, the flow of release 1.3), drawn from its final database by make routed-picture: the 16 macros by kind, standard-cell area per 4 um tile, and the clock distribution from the clk pin through the root buffer and the two split buffers to the six branch buffers and their 40 taps](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst (with what a new block sets and what it inherits), the project's own checks in doc/checks.rst, the design review in doc/design_review.rst and the notes for chip integration, with the hand-off views, in doc/integration.rst.

## Release 1.3

The block is signed off when one `make signoff` run gives SIGNOFF PASS and every one of the project's own checks passes in that run.

The release's figures come from run signoff-12 (runs/signoff-12.rst), `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 6e20488 with an empty build folder, which wrote runs/signoff.csv: **SIGNOFF PASS** (28 passed) and all seven own checks passed. The clock-tree check, open in release 1.2 at 330.2 ps, passes at 322.9 ps against the plan's 330 ps stage budget, since macro clock buffers that climb the tree now stand beside their net's driver (runs/cts-8.rst). Release 1.3 is commit d722563, which holds this record. Its verdict is that of run signoff-13 (runs/signoff-13.rst), a plain `make signoff` of it from a clean clone with an empty build folder: **SIGNOFF PASS** (29 passed, the record included) and all seven own checks passed, with the final DEF and netlist of signoff-12 byte for byte. The block is signed off at its targets. Release 1.2 (commit 2060b35, runs signoff-10 and signoff-11) gave SIGNOFF PASS with the clock-tree check open, and release 1.1 (commit 280744a, run signoff-8) SIGNOFF PASS with three own checks not met.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, every own check passing | SIGNOFF PASS, 28 passed; own checks 7 of 7 pass (29 passed with the record, 7 of 7, in the release run) | run signoff-12, commit 6e20488; run signoff-13, commit d722563 |
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | +41.3 ps (`u_pipe.c_state[107]` to `u_pipe.x_state[57]`); both modes, every corner pass | run signoff-12 |
| hold at sign-off, every mode and corner | 0 | pass in both modes at every corner (+15.6 ps at FF, `u_pipe.x_state[172]` to `u_pipe.w1_state[172]`) | run signoff-12 |
| setup margin after placement (own stage-margins check) | 120 ps | +123.0 ps | run signoff-12 |
| setup margin after the clock tree | 70 ps | +75.4 ps | run signoff-12 |
| setup margin after global route | 35 ps | +70.4 ps (the stage's repair aims at 70) | run signoff-12 |
| routed, extracted, before the ECO | 10 ps (ECO margin) | +33.4 ps, no swap needed | run signoff-12 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps, and the plan's stage budget of 330 ps at SS | 322.9 / 219.8 ps, within the stage budget (latest register `u_pipe.c_state[345]`); 330.2 ps in release 1.2 | run signoff-12 |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 68.3 / 49.8 ps | run signoff-12 |
| clock-pin slew at TT (sign-off) | 60 ps | 29.6 ps | run signoff-12 |
| slew and capacitance (sign-off) | Liberty and SDC limits | pass at every corner | run signoff-12 |
| cells at synthesis | 58,182 planned at WINDOW_DEPTH 128 (specification, Parameters) | 60,003 (8,082 flip-flops) | run signoff-12 |
| outline | die at most 63,200 um2, 3:2 | die 307.8 x 205.2 um (63,161 um2), core 61,006 um2, fixed at 744 rows | run signoff-12 |
| macros placed | 16 | 16 | run signoff-12 |
| SLVT share, and LVT or RVT clock cells | at most 35% | pass, no SLVT clock cell | run signoff-12 |
| scan | 24 chains within 5%, none ending on a synchronizer | pass | run signoff-12 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-12 |
| no unknown control output after reset (own check, Icarus) | none | pass | run signoff-12 |
| global routing | no overflow | no overflow | run signoff-12 |
| detailed routing | no violation | no violation, 1,092,716 um | run signoff-12 |
| DRC, LVS (sign-off) | clean | pass | run signoff-12 |
| static IR drop (sign-off) | 2.5% | 2.17% | run signoff-12 |
| power at the typical corner (sign-off, workload run) | | 93.59 mW, an estimate that counts each macro twice (macro Liberty power and the specification's macro power added per instance) | run signoff-12 |
| global route against extraction (own check, the global-route stage's estimate with the committed table and constraints against OpenRCX on the routed database before the ECO) | capacitance within 5%, worst slack within 30 ps, no path meeting the global-route margin failing after extraction | +3.59%; +70.4 against +41.3 ps, 29.1 ps apart; no such path (pass) | run signoff-12 |
| hand-off views (own read-back) | every view read back | pass | run signoff-12 |
| gate-level simulation (sign-off) | every run passes | pass, 24 of 24 | run signoff-12 |
| sustained event rate | 1,000 permille | 1,000 permille | run signoff-12 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-12 |
| send to grant | 7 cycles | 5 cycles in the bench; 6 with an ACK of another entry pending and 7 when the bank rule holds an ACK of the send's own entry (directed cases); no bound while an ACK of its own entry waits for retransmit credit, which the specification counts as contention | run signoff-12; `make intake-cases` |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-12 |
| bench runs | 12 of 12 pass | 12 of 12 pass, random seeds 1, 7 and 11 | run signoff-12 |
| mutants | 26 of 30, 14 of 20 in control logic | pass (29 of 30, 18 of 20) | run signoff-12 |
| coverage | 90% of lines and of branches | pass (99.6% of lines, 98.8% of branches) | run signoff-12 |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with later changes that each have a reason in the specification's RTL freeze section, the last two the no-pending flag that stays known after reset and the readies masked by the synchronized reset, so that no word is taken at the first edge of a reset (DR-27);
- the specification, interface, design review table (DR-1 to DR-30, RV-1 to RV-7 and CR-1 to CR-7), integration notes, models, flow and checks in doc/; DR-20 to DR-30 come from a review of the intake change by a reviewer with no part in it, from the requirements and the specification alone, each finding settled against the RTL by a directed case at the ports (`make intake-cases`, tests/intake_cases);
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs;
- the testbench: 12 of 12 runs pass, with a scoreboard that branches forward on every order the specification allows and holds deadlines by the specification's timer scan; seeds 1 to 60 all give verdicts and pass, and a directed case kills the timer requester's bank-hazard mutant on every seed (runs/scoreboard-2.rst, runs/scoreboard-3.rst); mutants, coverage and gate-level simulation pass in run signoff-12;
- the three surviving mutants proven equivalent at their module boundary, and the window invariant proven on the X-stage update at W 128 and 64 (`make mutant-proofs`), each proof with a control that fails;
- the event-rate goal: 1,000 permille (runs/rate-1.rst, runs/rate-2.rst);
- the flow to GDS on the outline fixed at RTL freeze, split into the inherited part and the block's own configuration (`design/`). The clock hook takes the band as an option and builds its branches over the whole core without one (runs/trunk-1.rst); the assumptions that remain are listed in doc/flow.rst;
- the branch-and-tap clock distribution, with compact branch groups on two split buffers and taps of 12 nodes (runs/cts-7.rst), and macro clock buffers that climb the tree standing beside their net's driver (runs/cts-8.rst): at SS, extracted, insertion 351.1 ps in signoff-8, 330.2 in signoff-10 and 322.9 in signoff-12, within the plan's 330 ps stage budget, reported by budget stage;
- the tree stage's margin, at its cause: the hold repair after the tree keeps the stage's setup target, and the port hold margin has its reason from signoff-8 (runs/tree-loss-2.rst, `scripts/tree_loss.tcl`);
- the global-route estimate against extraction, judged as the requirement measures it: the check times the global-route stage's database with the committed table and that stage's constraints, against extraction of the routed database of the same run (runs/rcfit-3.rst); the global-route repair aims at 70 ps, since the estimate is optimistic on the context loop. The table was fitted again to signoff-8 and to signoff-10 (runs/rcfit-3.rst, runs/rcfit-4.rst) and route-2's values stay, since each refit placed the block with less margin;
- nets of more than 64 loads are split in the tree stage, after the 95-load net that missed the slew limit at FF in runs signoff-6 and signoff-9;
- the own checks for scan shift, four-state reset, clock insertion and skew by budget stage (with the 330 ps stage budget), global route against extraction, stage margins and the hand-off views, each with a bad-input test that was seen to fail (`make test-checks`, `make handoff-bad-input`);
- CI (`make ci`) from a clean clone with an empty HOME (see below).

Open:
- the split and branch stage of the clock takes 107 ps on average against its 95 ps line, longest on the band's path from the split across the split's net, though the whole insertion is within its budget (runs/signoff-12.rst). Wider trunk wires gained nothing under the kit's extraction rules, which hold one width a layer, and the router joins them with single-cut vias that the kit's deck does not allow on a wide wire (runs/cts-8.rst);
- the layer table of the flow is still route-2's: the fit to signoff-8 made the global placer diverge with the RTL of 802ec44 (+7.3 ps against the 120 ps placement margin, runs/place-7.rst), and the fit to signoff-10 placed the block at +120.1 ps against +123.0 (runs/rcfit-4.rst). The placer's outcome turns on small changes of the netlist or the table; only the stage-margins check reports it, after the run;
- the global-route estimate is optimistic on the context loop: its worst setup slack lies 29.1 ps above extraction in run signoff-12 (0.9 ps inside the layer RC check's 30 ps limit) and 21.4 ps in signoff-10, and the loop's worst endpoint lay 47.5 ps above it in signoff-9, from the vias along its nets of several sinks that no per-layer table follows (runs/rcfit-2.rst, runs/rcfit-3.rst); the repair's 70 ps target covers it in these runs, and the cause of the larger distance in signoff-12 was not traced;
- the directed case entry_wait_nak_stall fails and stays in as a listed miss: a send waits without bound behind an ACK of another QP in its order-table entry while that ACK waits for retransmit credit. The specification counts this as contention (DR-22); the requirement's 7-cycle bound holds without it;
- the mutant proofs rest on facts of the pipeline that no proof covers (runs/mutants-2.rst), and the timer proof holds scan_en at 0;
- power is reported at the typical corner only, and the sign-off's total counts each macro twice.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 14 minutes 12 seconds from a clean clone with an empty HOME at the release commit d722563. Later commits change only records and the README.

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to that stage, in build/flow |
| `make signoff` | the flow to GDS, then the sign-off command and the own checks (scan shift, four-state reset, clock insertion and skew, SLVT share, global route against extraction, hand-off views, stage margins) |
| `make intake-cases` | the intake's directed cases at the ports (outside CI; one case fails as a listed miss) |
| `make handoff` | the hand-off views from the final database, each read back (build/handoff) |
| `make routed-picture PICTURE_RUN="run NAME, commit HASH"` | the README's layout picture from the final database |
| `make bench-depth64`, `make synth-depth64` | the bench and synthesis at WINDOW_DEPTH 64 (outside CI) |
| `make mutant-proofs` | the window invariant and the equivalence proofs of the surviving mutants (outside CI) |
| `make test-checks` | the own checks' bad-input tests |
| `make layer-rc RC_RUN=run RC_COMMIT=commit` | the layer RC table from the routed database (flow/layer_rc.tcl) |
| `make bench` | the sign-off command's design, bench, coverage and mutant checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
