==================================
signoff-10: record run of 1.2
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads in a clone whose
build folder held the synthesis, floorplan and placement of run signoff-9
(commit d406fdc). Those stages have the same inputs at the flow of this run,
commit 4fdaa28, so the flow rebuilt only the tree stage onwards, from 20:58
to 21:45, and the sign-off took until 22:07. Three starts before it were
stopped or failed in the tree stage, and their fixes are in the flow of
4fdaa28: a fanout split after the tree's last repair, which took the stage
to -8.5 ps; the same split ahead of the first setup repair, where design
repair crashed (signal 11) on the nets that macro balancing had rebuilt; and
the split after the setup repair with a second setup repair, which left the
stage at +69.3 ps against 70 ps. Against signoff-9 the flow adds the
global-route repair at 70 ps, the fanout split at 64 loads and the tree
stage's repair target of 75 ps. Macro timing and power rest on the
abstract, typical-only macro views, so those figures are estimates.

Sign-off
========

The verdict::

    SIGNOFF PASS telde_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the record (``runs/signoff.csv``), so the record check did not
judge it. The worst paths of the sign-off's reports::

    func  SS setup   +49.7 ps  u_pipe.c_state[155] -> u_pipe.x_state[57]
    func  SS hold    +40.2 ps  u_pipe.x_state[8] -> u_pipe.c_state[4]
    func  FF setup  +248.6 ps  ack_valid -> u_intake.u_ack_port_gate.u_icg_clone8
    func  FF hold    +12.6 ps  u_pipe.w1_state[222] -> u_pipe.u_wr2.u_macro
    shift SS setup +1132.4 ps  ring_rst_n -> u_ring_reset_sync.stage1
    shift SS hold    +40.2 ps  u_pipe.x_state[8] -> u_pipe.c_state[4]
    shift FF setup +1165.5 ps  ring_rst_n -> u_ring_reset_sync.stage1
    shift FF hold    +12.6 ps  u_pipe.w1_state[222] -> u_pipe.u_wr2.u_macro

Slew and capacitance pass at every corner, DRC and LVS pass, static IR drop
is 2.17%, power 93.56 mW at TT (each macro counted twice), 60,003 cells at
synthesis, 8,082 flip-flops, cell area 9,202.8 um2, wire 1,090,442 um.

Stages
======

From the stage-margins check, worst setup at SS after each stage's repair::

    stage          database        slack (ps)  margin (ps)  result
    placement      3_place.odb         +123.0          120  pass
    clock tree     4_cts.odb            +74.9           70  pass
    global route   5_1_grt.odb          +71.1           35  pass
    sign-off       report.json          +49.7            0  pass

The tree's fanout split buffered 39 nets with 94 buffers, and its hold
repair, bounded by the setup target, added 43 hold cells and left +17.6 ps
in the estimate; the global-route stage's hold repair added 111 more and
reached its 20 ps target. The routed database before the ECO stood at +42.7
ps with the flow's extraction, and the ECO swapped nothing.

Own checks
==========

Six passed: scan shift, four-state reset, the SLVT share, the layer RC
table, the hand-off views and the stage margins. The layer RC check gives
+71.1 ps estimated against +49.7 ps extracted, 21.4 ps apart, wire
capacitance +3.61%, and no endpoint that meets the 35 ps margin at global
route and fails after extraction.

The clock-tree check is open on its pending row. Insertion at SS is 330.2
ps, within the specification's 350 ps, and 0.2 ps over the plan's stage
budget of 330 ps, at ``u_pipe.c_state[345]``; skew is 71.8 ps. At FF, 219.1
and 50.3 ps. By stage at SS::

    stage       mean (ps)   max (ps) latest (ps)  line (ps)
    root             43.0       43.0       43.0         45
    trunk            26.8       26.8       26.7         60
    branch          105.9      130.4      124.5         95
    tap              44.2       77.2       58.3         45
    node             31.1       43.6       41.9         40
    leaves           27.1       40.0       35.8         45
    total                                 330.2        330

Run signoff-9, with the same tree settings and a tree stage without the
fanout split, gave 328.7 ps. The split and branch stage stays above its
line on the band's path (runs/cts-7.rst).
