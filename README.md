# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![Routed block of run signoff-10 (commit 4fdaa28, the flow of release 1.2), drawn from its final database by make routed-picture: the 16 macros by kind, standard-cell area per 4 um tile, and the clock distribution from the clk pin through the root buffer and the two split buffers to the six branch buffers and their 40 taps](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst (with what a new block sets and what it inherits), the project's own checks in doc/checks.rst, the design review in doc/design_review.rst and the notes for chip integration, with the hand-off views, in doc/integration.rst.

## Release 1.2

The block is signed off when one `make signoff` run gives SIGNOFF PASS and every one of the project's own checks passes in that run. Release 1.2 is not signed off in that sense: the sign-off command passes, but the own clock-tree check is open. Its insertion at SS, extracted, is 330.2 ps, within the specification's 350 ps limit but 0.2 ps over the 330 ps that the plan's stage budget allows, and it stands in signoff/pending with that figure.

The release's figures come from run signoff-10 (runs/signoff-10.rst), `make signoff SIGNOFF_ARGS=--record` with the flow of commit 4fdaa28, which rebuilt the tree stage onwards on the placement of run signoff-9 (same inputs up to placement) and wrote runs/signoff.csv: **SIGNOFF PASS** (28 passed), own checks 6 passed and 1 open. Release 1.2 is commit 2060b35. Its verdict is that of run signoff-11 (runs/signoff-11.rst), a plain `make signoff` from a clean clone with an empty build folder: **SIGNOFF PASS** (29 passed, the record included), own checks 6 passed and the clock-tree check open. Its final DEF and netlist repeat signoff-10's byte for byte. The clone was made at 4fdaa28, whose flow is the release's, and was moved forward to 2060b35, which adds only records, documents and the pending list, during detailed routing, before the sign-off step read them. The first full run of this flow, signoff-9 of commit d406fdc (runs/signoff-9.rst), gave SIGNOFF FAIL (setup -11.8 ps on the context loop, slew at FF on a 95-load net), and its fixes are in 4fdaa28. Release 1.1 (commit 280744a, run signoff-8) gave SIGNOFF PASS with three own checks not met.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | run signoff-10, commit 4fdaa28 |
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | +49.7 ps (`u_pipe.c_state[155]` to `u_pipe.x_state[57]`); both modes, every corner pass | run signoff-10 |
| hold at sign-off, every mode and corner | 0 | pass in both modes at every corner (+12.6 ps at FF, into a macro's write data) | run signoff-10 |
| setup margin after placement (own stage-margins check) | 120 ps | +123.0 ps | run signoff-10 (placement of signoff-9) |
| setup margin after the clock tree | 70 ps | +74.9 ps | run signoff-10 |
| setup margin after global route | 35 ps | +71.1 ps (the stage's repair aims at 70) | run signoff-10 |
| routed, extracted, before the ECO | 10 ps (ECO margin) | +42.7 ps, no swap needed | run signoff-10 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps, and the plan's stage budget of 330 ps at SS | 330.2 / 219.1 ps: open, 0.2 ps over the stage budget at the register `u_pipe.c_state[345]`; 328.7 ps in run signoff-9 | run signoff-10; run signoff-9, commit d406fdc |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 71.8 / 50.3 ps | run signoff-10 |
| clock-pin slew at TT (sign-off) | 60 ps | 29.5 ps | run signoff-10 |
| slew and capacitance (sign-off) | Liberty and SDC limits | pass at every corner | run signoff-10 |
| cells at synthesis | 58,182 planned at WINDOW_DEPTH 128 (specification, Parameters) | 60,003 (8,082 flip-flops) | run signoff-10 |
| outline | die at most 63,200 um2, 3:2 | die 307.8 x 205.2 um (63,161 um2), core 61,006 um2, fixed at 744 rows | run signoff-10 |
| macros placed | 16 | 16 | run signoff-10 |
| SLVT share, and LVT or RVT clock cells | at most 35% | pass, no SLVT clock cell | run signoff-10 |
| scan | 24 chains within 5%, none ending on a synchronizer | pass | run signoff-10 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-10 |
| no unknown control output after reset (own check, Icarus) | none | pass | run signoff-10 |
| global routing | no overflow | no overflow | run signoff-10 |
| detailed routing | no violation | no violation, 1,090,442 um | run signoff-10 |
| DRC, LVS (sign-off) | clean | pass | run signoff-10 |
| static IR drop (sign-off) | 2.5% | 2.17% | run signoff-10 |
| power at the typical corner (sign-off, workload run) | | 93.56 mW, an estimate that counts each macro twice (macro Liberty power and the specification's macro power added per instance) | run signoff-10 |
| global route against extraction (own check, the global-route stage's estimate with the committed table and constraints against OpenRCX on the routed database before the ECO) | capacitance within 5%, worst slack within 30 ps, no path meeting the global-route margin failing after extraction | +3.61%; +71.1 against +49.7 ps, 21.4 ps apart; no such path (pass) | run signoff-10 |
| hand-off views (own read-back) | every view read back | pass | run signoff-10 |
| gate-level simulation (sign-off) | every run passes | pass, 24 of 24 | run signoff-10 |
| sustained event rate | 1,000 permille | 1,000 permille | run signoff-10 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-10 |
| send to grant | 7 cycles | 5 cycles in the bench; 6 with an ACK of another entry pending and 7 when the bank rule holds an ACK of the send's own entry (directed cases); no bound while an ACK of its own entry waits for retransmit credit, which the specification counts as contention | run signoff-10; `make intake-cases` |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-10 |
| bench runs | 12 of 12 pass | 12 of 12 pass, random seeds 1, 7 and 11 | run signoff-10 |
| mutants | 26 of 30, 14 of 20 in control logic | pass (29 of 30, 18 of 20) | run signoff-10 |
| coverage | 90% of lines and of branches | pass (99.6% of lines, 98.8% of branches) | run signoff-10 |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with later changes that each have a reason in the specification's RTL freeze section, the last two the no-pending flag that stays known after reset and the readies masked by the synchronized reset, so that no word is taken at the first edge of a reset (DR-27);
- the specification, interface, design review table (DR-1 to DR-30, RV-1 to RV-7 and CR-1 to CR-7), integration notes, models, flow and checks in doc/; DR-20 to DR-30 come from a review of the intake change by a reviewer with no part in it, from the requirements and the specification alone, each finding settled against the RTL by a directed case at the ports (`make intake-cases`, tests/intake_cases);
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs;
- the testbench: 12 of 12 runs pass, with a scoreboard that branches forward on every order the specification allows (runs/scoreboard-2.rst); mutants, coverage and gate-level simulation pass;
- the three surviving mutants proven equivalent at their module boundary, and the window invariant proven on the X-stage update at W 128 and 64 (`make mutant-proofs`), each proof with a control that fails;
- the event-rate goal: 1,000 permille (runs/rate-1.rst, runs/rate-2.rst);
- the flow to GDS on the outline fixed at RTL freeze, split into the inherited part and the block's own configuration (`design/`). The clock hook takes the band as an option and builds its branches over the whole core without one (runs/trunk-1.rst); the assumptions that remain are listed in doc/flow.rst;
- the branch-and-tap clock distribution, now with compact branch groups on two split buffers and taps of 12 nodes (runs/cts-7.rst): at SS, extracted, insertion 351.1 ps in signoff-8, 328.7 in signoff-9 and 330.2 in signoff-10, reported by budget stage;
- the tree stage's margin, at its cause: the hold repair after the tree keeps the stage's setup target, and the port hold margin has its reason from signoff-8 (runs/tree-loss-2.rst, `scripts/tree_loss.tcl`);
- the global-route estimate against extraction, judged as the requirement measures it: the check times the global-route stage's database with the committed table and that stage's constraints, against extraction of the routed database of the same run (runs/rcfit-3.rst); the global-route repair aims at 70 ps, since the estimate is optimistic on the context loop;
- nets of more than 64 loads are split in the tree stage, after the 95-load net that missed the slew limit at FF in runs signoff-6 and signoff-9;
- the own checks for scan shift, four-state reset, clock insertion and skew by budget stage (with the 330 ps stage budget), global route against extraction, stage margins and the hand-off views, each with a bad-input test that was seen to fail (`make test-checks`, `make handoff-bad-input`);
- CI (`make ci`) from a clean clone with an empty HOME (see below).

Open:
- clock insertion 330.2 ps at SS against the plan's 330 ps stage budget (the specification's 350 ps is met). The split and branch stage takes 104 ps on average against its 95 ps line, longest on the band's path from the split across the split's net (runs/cts-7.rst, runs/signoff-10.rst). Wider trunk wires, which the kit's width table allows, were not tried, since only a routed trial would judge them;
- the layer table fitted to run signoff-8 is not in use: with it and the RTL of 802ec44 together the global placer diverged and placement ended at +7.3 ps against its 120 ps margin, so the flow keeps route-2's table, which the reworked check passes (runs/place-7.rst, runs/rcfit-3.rst). The placer's outcome turns on small changes of the netlist or the table, and no flow step guards against it yet;
- the global-route estimate is optimistic on the context loop, by up to 39.9 ps on single endpoints in run signoff-10 and 47.5 ps on the worst one in signoff-9, from the vias along its nets of several sinks that no per-layer table follows (runs/rcfit-2.rst, runs/rcfit-3.rst); the repair's 70 ps target covers it in this run;
- the directed case entry_wait_nak_stall fails and stays in as a listed miss: a send waits without bound behind an ACK of another QP in its order-table entry while that ACK waits for retransmit credit. The specification counts this as contention (DR-22); the requirement's 7-cycle bound holds without it;
- the bench of release 1.2 still has the weaknesses of runs/scoreboard-2.rst (seed 24 at the world limit, the 32-cycle arming rule, the bank-hazard mutant caught only on some seeds). The commit after the release (e7b6a66) lands the fix (runs/scoreboard-3.rst): deadlines follow the specification's timer scan, seeds 1 to 60 all pass, a directed case catches that mutant on every seed, and the list takes 20.9 s. The sign-off's bench, coverage and mutant checks and CI passed on it, but no full sign-off, and so no gate-level simulation, has run it yet;
- the mutant proofs rest on facts of the pipeline that no proof covers (runs/mutants-2.rst), and the timer proof holds scan_en at 0;
- power is reported at the typical corner only, and the sign-off's total counts each macro twice.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 13 minutes 1 second from a clean clone with an empty HOME at commit e7b6a66, after the release. Later commits change only records and documents.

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
