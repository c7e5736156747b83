# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![Routed block of run signoff-15 (commit 1915076, the flow of release 1.4), drawn from its final database by make routed-picture: the 16 macros by kind, standard-cell area per 4 um tile, and the clock distribution from the clk pin through the root buffer and the two split buffers to the six branch buffers and their 40 taps](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst (with what a new block sets and what it inherits), the project's own checks in doc/checks.rst, the design review in doc/design_review.rst and the notes for chip integration, with the hand-off views, in doc/integration.rst.

## Release 1.4

The block is signed off when one `make signoff` run gives SIGNOFF PASS and every one of the project's own checks passes in that run.

Release 1.4 mends the timer: a timer event that came from a deadline set before a queue pair's latest arming or last progress could start a retransmit run, or put the queue pair in ERROR at a retry limit of 0, sooner than TIMEOUT after its last progress (DR-31, runs/timer-1.rst). The context word holds a timer pending bit, a send to an idle queue pair arms the timer only while no timer event is owed to it, and the timer scan judges each row against `now` as taken when the row is read. The bench's directed cases `timer_hold` and `timer_rearm` fail on the RTL before the fix and pass after it, at WINDOW_DEPTH 128 and 64, and the protocol model's counterexample `protocol_stale_timeout` fails on the old send rule. Global placement now stops at overflow 0.18, after the netlist of the fix placed at +55.1 ps against the 120 ps margin with the placer's default (runs/place-8.rst), and the tree hook makes the resizer rebuild its driver list after the clock edits, after design repair crashed in run signoff-14 (runs/signoff-14.rst).

The release's figures come from run signoff-15 (runs/signoff-15.rst), `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 358eeaa with an empty build folder, whose sign-off step ran at commit 1915076 (the same flow inputs, with the three timer cases in one bench run), which wrote runs/signoff.csv: **SIGNOFF PASS** (28 passed) and all seven own checks passed. Release 1.4 is commit 408593f, which holds this record. Its verdict is that of run signoff-16 (runs/signoff-16.rst), a plain `make signoff` of it from a clean clone with an empty build folder: **SIGNOFF PASS** (29 passed, the record included) and all seven own checks passed, with the final DEF and netlist of signoff-15 byte for byte. The block is signed off at its targets. Release 1.3 (commit d722563, runs signoff-12 and signoff-13) gave SIGNOFF PASS with every own check passing, on the RTL before the timer fix.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, every own check passing | SIGNOFF PASS, 28 passed; own checks 7 of 7 pass (29 passed with the record, 7 of 7, in the release run) | run signoff-15, commit 1915076; run signoff-16, commit 408593f |
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | +56.0 ps (`u_pipe.bypass_select[3].from_loop` to `u_pipe.x_state[57]`); both modes, every corner pass | run signoff-15 |
| hold at sign-off, every mode and corner | 0 | pass in both modes at every corner (+14.3 ps at FF, `u_pipe.w1_state[279]` to a write data pin of `u_pipe.u_wr0`, an estimate) | run signoff-15 |
| setup margin after placement (own stage-margins check) | 120 ps | +121.7 ps | run signoff-15 |
| setup margin after the clock tree | 70 ps | +73.0 ps | run signoff-15 |
| setup margin after global route | 35 ps | +70.1 ps (the stage's repair aims at 70) | run signoff-15 |
| routed, extracted, before the ECO | 10 ps (ECO margin) | +42.7 ps, no swap needed | run signoff-15 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps, and the plan's stage budget of 330 ps at SS | 305.6 / 205.4 ps, within the stage budget (latest register `u_pipe.c_state[174]`) | run signoff-15 |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 54.9 / 36.8 ps | run signoff-15 |
| clock-pin slew at TT (sign-off) | 60 ps | 26.8 ps | run signoff-15 |
| slew and capacitance (sign-off) | Liberty and SDC limits | pass at every corner | run signoff-15 |
| cells at synthesis | 58,182 planned at WINDOW_DEPTH 128 (specification, Parameters) | 60,008 (8,116 flip-flops) | run signoff-15 |
| outline | die at most 63,200 um2, 3:2 | die 307.8 x 205.2 um (63,161 um2), core 61,006 um2, fixed at 744 rows | run signoff-15 |
| macros placed | 16 | 16 | run signoff-15 |
| SLVT share, and LVT or RVT clock cells | at most 35% | 22.6%, no SLVT clock cell | run signoff-15 |
| scan | 24 chains within 5%, none ending on a synchronizer | pass | run signoff-15 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-15 |
| no unknown control output after reset (own check, Icarus) | none | pass | run signoff-15 |
| global routing | no overflow | no overflow | run signoff-15 |
| detailed routing | no violation | no violation, 1,046,023 um | run signoff-15 |
| DRC, LVS (sign-off) | clean | pass | run signoff-15 |
| static IR drop (sign-off) | 2.5% | 2.17% | run signoff-15 |
| power at the typical corner (sign-off, workload run) | | 93.51 mW, an estimate that counts each macro twice (macro Liberty power and the specification's macro power added per instance) | run signoff-15 |
| global route against extraction (own check, the global-route stage's estimate with the committed table and constraints against OpenRCX on the routed database before the ECO) | capacitance within 5%, worst slack within 30 ps, no path meeting the global-route margin failing after extraction | +4.07%; +70.1 against +56.0 ps, 14.1 ps apart; no such path (pass) | run signoff-15 |
| hand-off views (own read-back) | every view read back | pass | run signoff-15 |
| gate-level simulation (sign-off) | every run passes | pass, 24 of 24 | run signoff-15 |
| sustained event rate | 1,000 permille | 1,000 permille | run signoff-15 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-15 |
| send to grant | 7 cycles | 5 cycles in the bench; 6 with an ACK of another entry pending and 7 when the bank rule holds an ACK of the send's own entry (directed cases); no bound while an ACK of its own entry waits for retransmit credit, which the specification counts as contention | run signoff-15; `make intake-cases` |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-15 |
| bench runs | 12 of 12 pass | 12 of 12 pass, random seeds 1, 7 and 11, the timer cases `timer_hold` and `timer_rearm` in the run after `timer` | run signoff-15 |
| mutants | 26 of 30, 14 of 20 in control logic | pass (29 of 30, 18 of 20) | run signoff-15 |
| coverage | 90% of lines and of branches | pass (99.6% of lines, 98.8% of branches) | run signoff-15 |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with later changes that each have a reason in the specification's RTL freeze section, the last the timer fix of release 1.4 (DR-31): the timer pending bit of the context word, a send to an idle queue pair that arms only while no timer event is owed to it, and the timer scan's `now` taken when a row is read;
- the specification, interface, design review table (DR-1 to DR-31, RV-1 to RV-7 and CR-1 to CR-7), integration notes, models, flow and checks in doc/; DR-20 to DR-30 come from a review of the intake change by a reviewer with no part in it, from the requirements and the specification alone, each finding settled against the RTL by a directed case at the ports (`make intake-cases`, tests/intake_cases);
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs; the protocol model keeps the timer's arming, deadline and waiting timer event through idle, OPEN and CLOSE, and `protocol_stale_timeout` fails on the send rule before the timer fix; the drain property runs on the protocol model with one acknowledgement in flight, so that it ends within five minutes (doc/models.rst);
- the testbench: 12 of 12 runs pass, with a scoreboard that branches forward on every order the specification allows and holds at most one live deadline per queue pair, so that a timer run sooner than the timeout after the latest arming is a failure; the directed timer cases fail on the RTL before the timer fix (runs/timer-1.rst); seeds 1 to 60 all pass, and a directed case kills the timer requester's bank-hazard mutant (runs/scoreboard-2.rst, runs/scoreboard-3.rst); mutants, coverage and gate-level simulation pass in run signoff-15;
- the three surviving mutants proven equivalent at their module boundary, and the window invariant proven on the X-stage update at W 128 and 64 (`make mutant-proofs`, passed in 13 minutes on 3 threads on the RTL of release 1.4), each proof with a control that fails;
- the event-rate goal: 1,000 permille (runs/rate-1.rst, runs/rate-2.rst);
- the flow to GDS on the outline fixed at RTL freeze, split into the inherited part and the block's own configuration (`design/`). The clock hook takes the band as an option and builds its branches over the whole core without one (runs/trunk-1.rst); the assumptions that remain are listed in doc/flow.rst;
- the branch-and-tap clock distribution, with compact branch groups on two split buffers and taps of 12 nodes (runs/cts-7.rst), and macro clock buffers that climb the tree standing beside their net's driver (runs/cts-8.rst): at SS, extracted, insertion 351.1 ps in signoff-8, 330.2 in signoff-10, 322.9 in signoff-12 and 305.6 in signoff-15, within the plan's 330 ps stage budget, reported by budget stage;
- the tree stage's margin, at its cause: the hold repair after the tree keeps the stage's setup target, and the port hold margin has its reason from signoff-8 (runs/tree-loss-2.rst, `scripts/tree_loss.tcl`);
- the global-route estimate against extraction, judged as the requirement measures it: the check times the global-route stage's database with the committed table and that stage's constraints, against extraction of the routed database of the same run (runs/rcfit-3.rst); the global-route repair aims at 70 ps, since the estimate is optimistic on the context loop. The table was fitted again to signoff-8 and to signoff-10 (runs/rcfit-3.rst, runs/rcfit-4.rst) and route-2's values stay, since each refit placed the block with less margin;
- global placement stops at overflow 0.18, just after its last timing-driven repair, where the placer's divergence check had stopped the good runs; spreading on to the default 0.10 stretched the repaired nets (runs/place-8.rst);
- the tree hook makes the resizer rebuild its driver list after the clock edits, since design repair crashed on a destroyed driver in run signoff-14 (runs/signoff-14.rst);
- nets of more than 64 loads are split in the tree stage, after the 95-load net that missed the slew limit at FF in runs signoff-6 and signoff-9;
- the own checks for scan shift, four-state reset, clock insertion and skew by budget stage (with the 330 ps stage budget), global route against extraction, stage margins and the hand-off views, each with a bad-input test that was seen to fail (`make test-checks`, `make handoff-bad-input`);
- CI (`make ci`) from a clean clone with an empty HOME (see below).

Open:
- the split and branch stage of the clock takes 106.9 ps on average against its 95 ps line, longest on the band's path from the split across the split's net, though the whole insertion is within its budget (runs/signoff-15.rst). Wider trunk wires gained nothing under the kit's extraction rules, which hold one width a layer, and the router joins them with single-cut vias that the kit's deck does not allow on a wide wire (runs/cts-8.rst);
- the layer table of the flow is still route-2's: the fit to signoff-8 made the global placer diverge with the RTL of 802ec44 (+7.3 ps against the 120 ps placement margin, runs/place-7.rst), and the fit to signoff-10 placed the block at +120.1 ps against +123.0 (runs/rcfit-4.rst). The placer's outcome turned on small changes of the netlist or the table. With global placement stopped at overflow 0.18 the netlist of release 1.4 placed at +121.7 ps, 1.7 ps above the margin, and the stop at 0.15 gave release 1.3's netlist its +123.0 ps, but the stop was tried on those two netlists only, and only the stage-margins check reports a miss, after the run (runs/place-8.rst);
- the global-route estimate is optimistic on the context loop: its worst setup slack lies 14.1 ps above extraction in run signoff-15, 29.1 ps in signoff-12 (0.9 ps inside the layer RC check's 30 ps limit) and 21.4 ps in signoff-10, and the loop's worst endpoint lay 47.5 ps above it in signoff-9, from the vias along its nets of several sinks that no per-layer table follows (runs/rcfit-2.rst, runs/rcfit-3.rst); the repair's 70 ps target covers it in these runs, and why the distance moves from run to run was not traced;
- the directed case entry_wait_nak_stall fails and stays in as a listed miss: a send waits without bound behind an ACK of another QP in its order-table entry while that ACK waits for retransmit credit. The specification counts this as contention (DR-22); the requirement's 7-cycle bound holds without it;
- the mutant proofs rest on facts of the pipeline that no proof covers (runs/mutants-2.rst), and the timer proof holds scan_en at 0;
- power is reported at the typical corner only, and the sign-off's total counts each macro twice;
- in run signoff-15 the input buffers of `send_req_valid` and `send_req_data` lie 74 to 125 um from their pins and `ack_data[0]` runs about 295 um to its register, so the slowest input slew at a pin is 129.7 ps with the budgets' BUFx2 driver; the port budgets are met, and whether the placement stop at overflow 0.18 moved them was not checked, since no database of signoff-12 was kept (doc/integration.rst);
- the duplicates listing shows the port group list and its bus helper written twice in the integration figures' Tcl files (handoff/integration_layout.tcl, handoff/integration_timing.tcl), left as they are;
- the timer cases have known limits: `timer_hold` cannot see at the ports whether the scan was held, `timer_rearm` takes the scan's phase from one lone timeout, the scoreboard judges a live deadline against the current TIMEOUT, and the protocol model checks the bound's lower side only as an order of events (runs/timer-1.rst, doc/models.rst).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 15 minutes 51 seconds from a clean clone with an empty HOME at the release commit 408593f, at low priority beside a full run. Later commits change only documents, records, the README and the integration notes' measuring script (handoff/integration_figures.sh), which CI does not run.

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to that stage, in build/flow |
| `make signoff` | the flow to GDS, then the sign-off command and the own checks (scan shift, four-state reset, clock insertion and skew, SLVT share, global route against extraction, hand-off views, stage margins) |
| `make intake-cases` | the intake's directed cases at the ports (outside CI; one case fails as a listed miss) |
| `make handoff` | the hand-off views from the final database, each read back (build/handoff) |
| `bash handoff/integration_figures.sh BUILD_DIR` | the figures of the integration notes, measured from a build folder after `make signoff` (outside CI) |
| `make routed-picture PICTURE_RUN="run NAME, commit HASH"` | the README's layout picture from the final database |
| `make bench-depth64`, `make synth-depth64` | the bench and synthesis at WINDOW_DEPTH 64 (outside CI) |
| `make mutant-proofs` | the window invariant and the equivalence proofs of the surviving mutants (outside CI) |
| `make test-checks` | the own checks' bad-input tests |
| `make layer-rc RC_RUN=run RC_COMMIT=commit` | the layer RC table from the routed database (flow/layer_rc.tcl) |
| `make bench` | the sign-off command's design, bench, coverage and mutant checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
