# Telde-RTX

Telde-RTX is the reliable-connection retransmission engine of one port of an 800 Gb/s RDMA NIC. It holds the state of 1,024 resident queue pairs in four banks, assigns packet sequence numbers to new sends, merges ACK, NAK and SACK events into a 128-packet window per queue pair, and regenerates retransmit commands for lost packets. The block `telde_rtx` is built flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, with 16 SRAM macros, for 830 MHz at SS, 0.63 V, 100 C.

![Routed block of run signoff-8 (commit 280744a, release 1.1), drawn from its final database by make routed-picture: the 16 macros by kind, standard-cell area per 4 um tile, and the clock distribution from the clk pin through the root and split buffers to the four branch buffers and their 30 taps](runs/img/routed.png)

The specification is in doc/spec.rst, the ports and registers in doc/interface.rst, the flow in doc/flow.rst (with what a new block sets and what it inherits), the project's own checks in doc/checks.rst and the notes for chip integration, with the hand-off views, in doc/integration.rst.

## Release 1.1

Release 1.1 is commit 280744a. `make signoff` from a clean checkout of it is run signoff-8 (runs/signoff-8.rst), which built the block to GDS, wrote and read back the hand-off views, and was judged by the sign-off command in both modes at every corner: **SIGNOFF PASS** (28 passed). The block is signed off at its targets by the sign-off command. Three of the project's own checks are not met on that run and stand in signoff/pending: clock insertion 351.1 ps against 350 at SS, the global-route estimate 35.5 ps from extraction against 30, and the four-state reset check, which the RTL fix of commit c9a58cb (same function) passes but which has not been taken through the flow. The run before it, signoff-7 of commit b87e0ef (runs/signoff-7.rst), is the same RTL and flow with the bench of release 1.0 and gave the same layout and verdict. Release 1.0 (commit f10bbdb, run signoff-5) missed the event-rate goal.

Each row names the run and the commit that gave its figure. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed | run signoff-8, commit 280744a |
| core clock, slow corner (SS, 0.63 V, 100 C) | 830 MHz (1.2048 ns), sign-off setup slack 0 | +33.4 ps; both modes, every corner pass | run signoff-8 |
| hold at sign-off, every mode and corner | 0 | pass in both modes at every corner (+9.5 ps at FF) | run signoff-8 |
| setup margin after placement | 120 ps | +121.8 ps | run signoff-8 |
| setup margin after the clock tree | 70 ps | +42.2 ps (missed; the port paths behind hold cells) | run signoff-8 |
| setup margin after global route | 35 ps | +35.1 ps after the stage's repair (-10.9 ps before) | run signoff-8 |
| routed, extracted, before the ECO | 10 ps (ECO margin) | +29.9 ps, no swap needed | run signoff-8 |
| clock insertion delay (own check, SS / FF, extracted) | 350 ps | 351.1 / 240.3 ps (open at SS, at the register `u_pipe.r_psn_p[3]`; macros 291.2 to 322.3 ps); 336.3 ps in run signoff-6 with the intake of release 1.0 | run signoff-8; run signoff-6, commit 067bd7f |
| clock skew over registers and macros (own check, SS / FF, extracted) | 80 ps | 76.9 / 65.1 ps | run signoff-8 |
| clock-pin slew at TT (sign-off) | 60 ps | 25.9 ps | run signoff-8 |
| slew and capacitance (sign-off) | Liberty and SDC limits | pass at every corner | run signoff-8 |
| cells at synthesis | 58,182 planned at WINDOW_DEPTH 128 (specification, Parameters) | 58,887 (8,082 flip-flops); 50,298 at the first synthesis | run signoff-8; run synthesis-1 |
| outline | die at most 63,200 um2, 3:2 | die 307.8 x 205.2 um (63,161 um2), core 61,006 um2, fixed at 744 rows | run signoff-8 |
| macros placed | 16 | 16 | run signoff-8 |
| SLVT share, and LVT or RVT clock cells | at most 35% | pass, no SLVT clock cell | run signoff-8 |
| scan | 24 chains within 5%, none ending on a synchronizer | pass | run signoff-8 |
| scan shift through every chain (own check) | all 24 chains | pass on the final netlist at 100 MHz | run signoff-8 |
| no unknown control output after reset (own check, Icarus) | none | FAIL on the RTL of the release (`send_req_ready`, `grant_valid` and `cpl_valid` unknown 525 ns after reset); pass on commit c9a58cb | run signoff-8; commit c9a58cb |
| global routing | no overflow | no overflow after 2 extra iterations, 1,170,156 um | run signoff-8 |
| detailed routing | no violation | no violation after 14 iterations, 1,042,910 um | run signoff-8 |
| DRC, LVS (sign-off) | clean | pass | run signoff-8 |
| static IR drop (sign-off) | 2.5% | 2.17% | run signoff-8 |
| power at the typical corner (sign-off, workload run) | | 93.39 mW, an estimate that counts each macro twice (macro Liberty power and the specification's macro power added per instance) | run signoff-8 |
| global route against extraction (own check) | capacitance within 5%, worst slack within 30 ps, no path meeting the global-route margin failing after extraction | +0.56% (pass); -28.1 against +7.4 ps, 35.5 ps apart (open); no such path (pass); 22.8 ps apart in run signoff-6 | run signoff-8; run signoff-6 |
| hand-off views (own read-back) | every view read back | pass | run signoff-8 |
| gate-level simulation (sign-off) | every run passes | pass, 24 of 24 | run signoff-8 |
| sustained event rate | 1,000 permille | 1,000 permille | run signoff-8 |
| run of different QPs in one bank | 500 permille | 502 permille | run signoff-8 |
| send to grant | 7 cycles | 5 cycles (6 when an ACK waits in the order table) | run signoff-8 |
| ACK to first retransmit | 11 cycles | 8 cycles | run signoff-8 |
| bench runs | 12 of 12 pass | 12 of 12 pass, random seeds 1, 7 and 11; of random seeds 1 to 60 outside the list 59 pass, and seed 24 reaches the scoreboard's world limit | run signoff-8; run scoreboard-2 |
| mutants | 26 of 30, 14 of 20 in control logic | pass (29 of 30, 18 of 20); the 3 survivors proven equivalent at their module boundary, and the window invariant that one proof assumes proven on the RTL (runs/mutants-1.rst, runs/mutants-2.rst) | run signoff-8 |
| coverage | 90% of lines and of branches | pass (99.6% of lines, 98.8% of branches) | run signoff-8 |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- the RTL at full size, every unit, with all 16 macros behind their wrappers, frozen at commit 23269bc, with later changes that each have a reason in the specification's RTL freeze section, the last two the intake change for the event rate (DR-18, DR-19) and the no-pending flag that stays known after reset;
- the specification, interface, design review table (DR-1 to DR-19, RV-1 to RV-7 and CR-1 to CR-7), integration notes, models, flow and checks in doc/;
- the Murphi protocol, pipeline and arbiter models (`make model`), each with its counterexample runs, the arbiter model rewritten for the intake change;
- the testbench: 12 of 12 runs pass, with a scoreboard that branches forward on every order the specification allows (runs/scoreboard-2.rst); 59 of random seeds 1 to 60 pass on the release RTL; mutants, coverage and gate-level simulation pass;
- the three surviving mutants proven equivalent at their module boundary, and the window invariant next - base <= W with the bitmap inside the window proven on the X-stage update at W 128 and 64 (`make mutant-proofs`), each proof with a control that fails;
- the event-rate goal: 1,000 permille (runs/rate-1.rst, runs/rate-2.rst);
- the flow to GDS on the outline fixed at RTL freeze, split into the inherited part (`platform/`, `flow/flow.mk` and the hooks, the layer RC table, the stage margins) and the block's own configuration (`design/`), as doc/flow.rst describes;
- the branch-and-tap clock distribution with one leaf level under each node (runs/cts-6.rst): at SS, extracted, insertion 454.0 ps in signoff-3, 350.0 in signoff-5, 336.3 in signoff-6, 351.1 in signoff-8;
- setup and hold at sign-off in both modes at every corner, slew and capacitance, DRC, LVS, IR drop, the placement and global-route margins (run signoff-8);
- the hand-off views (`make handoff`, run by `make signoff`): GDS, a block LEF that allows the mirrors about X and Y, netlists, Liberty at SS, TT and FF each written in a session of its own without the input driving cell, SPEF and both SDCs, each read back by its tool;
- the own checks for scan shift, four-state reset, clock insertion and skew by budget stage, global route against extraction and the hand-off views, each with a bad-input test that was seen to fail (`make test-checks`, `make handoff-bad-input`);
- CI (`make ci`) from a clean clone with an empty HOME (see below).

Open:
- clock insertion 351.1 ps at SS against 350, at the R stage's registers, whose node is the latest before balancing; balancing only delays early nodes, and the split and branch stage still takes 113 ps against its 95 ps line (runs/cts-6.rst, runs/signoff-7.rst);
- the global-route estimate 35.5 ps from extraction against 30 in run signoff-8, pessimistic now, where it was 30.7 ps optimistic in signoff-5 and 22.8 ps in signoff-6; the check fits its table again to the run's own extraction, which is not the table that the flow's repair uses, and a via stack for each sink did not follow the high-fanout nets (runs/rcfit-1.rst, runs/rcfit-2.rst);
- the four-state reset check fails on the release RTL; commit c9a58cb fixes it with the same function and passes the check, but has not been through the flow, so the release's layout was not judged against it;
- the tree stage's margin: +42.2 ps against 70, in port paths whose hold cells consume their setup (runs/tree-loss-1.rst);
- the slew of one high-fanout net's loads failed in run signoff-6 (322.5 ps against 320 at SS) and passed in runs signoff-5 and signoff-8: nets of many loads gain pin-access vias in detailed routing that the global-route estimate does not see, and no flow step splits them (runs/slew-1.rst);
- the bench: random seed 24 reaches the scoreboard's world limit on the release RTL, and seeds 21 and 22 on the RTL of release 1.0; the scoreboard holds an older deadline only for armings within 32 cycles, stricter than the specification; one control mutant (the timer requester's bank hazard) is caught only on some random seeds (runs/scoreboard-2.rst);
- the mutant proofs rest on facts of the pipeline that no proof covers (runs/mutants-2.rst), and the timer proof holds scan_en at 0;
- power is reported at the typical corner only, and the sign-off's total counts each macro twice.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through detailed placement, then the floorplan and scan checker (`make check-floorplan`) with its bad-input test (`make test-flow`), the SLVT share (`make vt-share`) and `signoff run --early` on the placed database. It took 24.5 minutes from a clean clone with an empty HOME at commit c9a58cb, beside a full run of the flow (14 to 18 minutes alone in earlier rehearsals). The commits after c9a58cb change only records, documents and the pending list.

| target | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow to that stage, in build/flow |
| `make signoff` | the flow to GDS, then the sign-off command and the own checks (scan shift, four-state reset, clock insertion and skew, SLVT share, global route against extraction, hand-off views) |
| `make handoff` | the hand-off views from the final database, each read back (build/handoff) |
| `make routed-picture PICTURE_RUN="run NAME, commit HASH"` | the README's layout picture from the final database |
| `make bench-depth64`, `make synth-depth64` | the bench and synthesis at WINDOW_DEPTH 64 (outside CI) |
| `make mutant-proofs` | the window invariant and the equivalence proofs of the surviving mutants (outside CI) |
| `make test-checks` | the own checks' bad-input tests |
| `make layer-rc RC_RUN="run, commit"` | the layer RC table from the routed database (flow/layer_rc.tcl) |
| `make bench` | the sign-off command's design, bench, coverage and mutant checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI sequence above |

build/ is a work folder; nothing in it is committed.
