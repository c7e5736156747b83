==================================
signoff-15: record run of 1.4
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads in a clean clone of
commit 358eeaa with an empty build folder, from 13:05 to 14:41. Before the
sign-off step the clone was brought to commit 1915076, which changes only
the bench list (the three timer cases in one run), documents and records,
none of them an input of the flow, so the flow's stages were not redone and
the sign-off judged 1915076. The flow took 71 minutes to the final database,
35 of them in detailed routing beside a CI rehearsal and the mutant proofs,
and the sign-off and own checks 25 minutes. Against release 1.3 the RTL
holds the timer fix (DR-31, runs/timer-1.rst), global placement stops at
overflow 0.18 (runs/place-8.rst), and the tree hook makes the resizer
rebuild its driver list after the clock edits (runs/signoff-14.rst). Macro
timing and power rest on the abstract, typical-only macro views, so those
figures are estimates.

Sign-off
========

The verdict::

    SIGNOFF PASS telde_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the record (``runs/signoff.csv``), so the record check did not
judge it. The worst paths of the sign-off's reports::

    func  SS setup   +56.0 ps  u_pipe.bypass_select[3].from_loop -> u_pipe.x_state[57]
    func  SS hold    +45.1 ps  u_regen.command[23] -> u_regen.u_cpl_queue.store[1][12] (scan input)
    func  FF setup  +261.7 ps  ack_valid -> u_intake.u_ack_port_gate.u_icg
    func  FF hold    +14.3 ps  u_pipe.w1_state[279] -> u_pipe.u_wr0.u_macro/wd_in[105]
    shift SS setup +1120.1 ps  rst_n -> u_core_reset_sync.stage1
    shift SS hold    +45.1 ps  u_regen.command[23] -> u_regen.u_cpl_queue.store[1][12] (scan input)
    shift FF setup +1161.8 ps  rst_n -> u_core_reset_sync.stage1
    shift FF hold    +14.3 ps  u_pipe.w1_state[279] -> u_pipe.u_wr0.u_macro/wd_in[105]

The worst hold path ends at a macro's write data pin, so it rests on the
macro's typical-only view and is an estimate. Slew and capacitance pass at
every corner, the clock-pin slew at TT is 26.8 ps, DRC and LVS pass, static
IR drop is 2.17% on VDD and 1.95% on VSS, power 93.51 mW at TT (each macro
counted twice), 60,008 cells at synthesis with 8,116 flip-flops, cell area
9,101.4 um2, wire 1,046,023 um. The bench passes its 12 runs, gate-level
simulation its 24, mutants 29 of 30 (18 of 20 in control logic, survivors
11, 104 and 105, as before), coverage 99.6% of lines and 98.8% of
branches. The event rate is 1,000 permille.

Stages
======

From the stage-margins check, worst setup at SS after each stage's repair::

    stage          database        slack (ps)  margin (ps)  result
    placement      3_place.odb         +121.7          120  pass
    clock tree     4_cts.odb            +73.0           70  pass
    global route   5_1_grt.odb          +70.1           35  pass
    sign-off       report.json          +56.0            0  pass

Global placement ended at iteration 1302 and design repair after it found
18 slew misses. Detailed routing ended with no violation. The routed
database before the ECO stood at +42.7 ps with the flow's extraction,
above the ECO's 10 ps margin, and the ECO swapped nothing.

Own checks
==========

All seven pass: scan shift (24 chains), four-state reset, the SLVT share
(22.6%), the layer RC table, the hand-off views, the stage margins and the
clock tree.

The clock-tree check gives 305.6 ps of insertion at SS, extracted, at
``u_pipe.c_state[174]``, within the plan's stage budget of 330 ps, and skew
of 54.9 ps. At FF, 205.4 and 36.8 ps. By stage at SS::

    stage       mean (ps)   max (ps) latest (ps)  line (ps)
    root             43.0       43.0       43.0         45
    trunk            27.0       27.0       27.0         60
    branch          106.9      117.4      116.4         95
    tap              43.9       74.2       46.8         45
    node             30.5       41.0       37.2         40
    leaves           26.5       38.9       35.1         45
    total                                 305.6        330

The split and branch stage stays above its 95 ps line, on the band's path,
though 10 ps less than in signoff-12 on the latest register.

The layer RC check gives +70.1 ps estimated against +56.0 ps extracted,
14.1 ps apart against the 30 ps limit, wire capacitance +4.07%, and no
endpoint that meets the 35 ps margin at global route and fails after
extraction.

Not checked
===========

Why this placement gives 17.3 ps less insertion and 15.0 ps less distance
between the layer RC estimate and extraction than signoff-12 was not
traced. The sign-off ran on a commit that the clone reached after the flow
had run; the flow's inputs are the same in both commits, which was checked
with ``git diff 358eeaa 1915076`` and not by a second run. Power was
computed at TT only.
