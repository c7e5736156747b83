=================================
signoff-9: first run of 1.2
=================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
d406fdc with an empty build folder, on 8 threads, from 18:57 to 20:15 beside
placement and tree trials. Against release 1.1 it adds the readies masked by
the synchronized reset (802ec44), the tree stage's hold repair bounded by its
setup margin, compact clock branches on two split buffers with taps of 12
nodes, the placement repair on the project's layer table, and the stage
margins and reworked layer-RC checks. The layer table is route-2's (runs/
place-7.rst). Macro timing and power rest on the abstract, typical-only
macro views, so those figures are estimates.

Sign-off
========

The verdict::

    SIGNOFF FAIL telde_rtx (not signed off): 26 passed; failed: slack, electrical

Setup at SS in the functional mode missed by 11.8 ps on three endpoints of
the context loop, and 18 pins of one 95-load net missed the 320 ps slew
limit at FF, by up to 7.1 ps. Everything else passed, hold included. The
worst paths of the sign-off's reports::

    func  SS setup   -11.8 ps  u_pipe.bypass_select[3].from_loop -> u_pipe.x_state[57]
    func  SS hold    +38.5 ps  u_pipe.x_state[8] -> u_pipe.c_state[4]
    func  FF setup  +249.9 ps  ack_valid -> u_intake.u_ack_port_gate.u_icg_clone8
    func  FF hold     +9.9 ps  u_pipe.buffer_state[224] -> u_pipe.u_wr2.u_macro
    shift SS setup +1133.6 ps  ring_rst_n -> u_ring_reset_sync.stage1
    shift FF hold     +9.9 ps  u_pipe.buffer_state[224] -> u_pipe.u_wr2.u_macro

    slew/func/FF  18 pins over; worst _075021_/A1 0.3271 ns (at most 0.32)

The slew miss is the one of run signoff-6: a BUFx24 that placement's repair
put on a net of 95 loads, within the estimate's 30% margin, gains vias in
detailed routing. At SS the same pins reach 294 ps.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS (ps)
     - margin (ps)
   * - placement
     - +123.0
     - 120
   * - clock tree, after its repair
     - +70.5 (529 hold cells)
     - 70
   * - global route, after its repair
     - +35.7
     - 35
   * - routed, extracted before the ECO (flow's extraction)
     - -30.2, no swap found (the loop is SLVT already)
     - 10
   * - sign-off
     - -11.8
     - 0

The global-route estimate put the loop at +35.7 ps, the repair's target, and
extraction took it to -11.8 ps. The layer-RC check gives the estimate 47.5 ps
above extraction on the worst endpoint, and three endpoints that meet the 35
ps margin and fail after extraction. The loop's optimism is the one that
rcfit-2 and rcfit-3 traced to the vias along its nets of several sinks. In
release 1.1 the loop stood well above the global-route margin and kept +33.4
ps after extraction.

Own checks
==========

Five passed: scan shift, four-state reset, the SLVT share, the hand-off
views and the clock tree. Clock insertion at SS, extracted, is 328.7 ps
against the 330 ps stage budget and the 350 ps limit, and skew 76.2 ps;
at FF 217.8 and 54.1 ps. By stage at SS (mean, worst, and the latest
register ``u_pipe.c_state[345]``)::

    stage       mean (ps)   max (ps) latest (ps)  line (ps)
    root             42.8       42.8       42.8         45
    trunk            23.4       23.4       23.3         60
    branch          103.9      132.5      125.1         95
    tap              44.2       76.7       59.5         45
    node             31.0       42.4       42.0         40
    leaves           27.1       38.1       36.0         45
    total                                 328.7        330

The layer-RC check failed as above (its pending row of release 1.1 counted
it open), and the stage margins check failed on the sign-off figure.

Fixes
=====

Commit 62de74d raises the global-route repair's target to 70 ps and splits
nets of more than 64 loads in the tree stage's last design repair. A trial
from this run's tree database reached +70.7 ps at global route with 34
resized and 10 added cells.
