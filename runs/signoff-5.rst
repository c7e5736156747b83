===============================================================
signoff-5: release 1.0, ring-input hold and macro clock passes
===============================================================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit f10bbdb with an empty build folder, 8 threads in the flow, from
05:37 to 07:02 (1 hour 25 minutes). It is the run of release 1.0. Against
run signoff-4 (commit 6882a31, runs/signoff-4.rst) its flow has two
changes, each from that run's record: the flow constraints give the ring
inputs clk's minimum input delay, so that the tree's hold repair covers
their shift-mode hold (ef16bec), and the post-tree hook balances the macro
clocks in passes until none changes and reports them after the last
legalization (f10bbdb), since in signoff-4 later climbs and trims had loaded
the nets of macros already balanced and left the bank macros 37 to 41 ps
after the register mean. The RTL and the bench are those of signoff-4.
Macro timing and power rest on the abstract, typical-only macro views, so
those figures are estimates.

A start of the same flow at ef16bec alone was stopped by hand in the tree
stage, once the macro clock trace had found the cause above, so that one
run would take both changes.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack, SS
     - stage margin
     - hold
     - note
   * - synthesis
     - 
     - 
     - 
     - 57,171 cells at sign-off's count, 7,711 flip-flops
   * - placement
     - +135.3 ps
     - 120 ps, met
     - not judged
     - as in signoff-4: 8,868 SLVT cone cells, 14,807 SLVT of 57,927 logic
       instances
   * - tree built, before repair
     - -52.4 ps
     - 
     - -71.7 ps
     - 4 branch buffers, 28 taps, 8 nodes moved, 24 delay buffers; macro
       clocks balanced in 3 passes (15, 2 and 0 macros changed), 371.1 to
       400.4 ps against a register mean of 385.4 ps after legalization, 18
       trim buffers
   * - after the tree's repair
     - -0.6 ps
     - 70 ps, missed by 70.6
     - +15.6 ps
     - 6,565 hold cells in the database; the worst setup path is again a
       port path behind a port hold cell; 14.5 minutes
   * - global route
     - -28.5 ps before repair, +36.3 ps after
     - 35 ps, met
     - 177 hold cells more, 6,741 in the final database
     - overflow cleared after 1 extra iteration, 1,184,503 um; 8.4 minutes
   * - routed, extracted
     - +9.0 ps before the ECO, +18.3 ps after
     - 10 ps (ECO margin)
     - +28.6 ps
     - the ECO swapped 2 cells for a faster flavour
   * - sign-off, extracted
     - +28.6 ps
     - 0, met
     - +4.9 ps (func and shift, FF)
     - ``signoff run``, func mode at SS: ``u_pipe.buffer_bank[1]`` into
       ``u_pipe.c_base_thermometer[8]``

Detailed routing ended with no violation after ten iterations (26,858,
5,928, 5,015, 387, 164, 93, 57, 37, 37, 0) in 28.6 minutes on 8 threads,
peak 16.3 GB. The routed design has 1,058,661 um of wire: M2 194,618, M3
302,585, M4 210,977, M5 156,263, M6 174,496 and M7 19,720 um, and 866,359
vias.

Sign-off
========

The verdict::

    SIGNOFF FAIL telde_rtx (not signed off): 26 passed; failed: slack; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, grid, macros, routing, lvs, ir, power, structure,
       parasitics, corners, sdc, exceptions, constrained, gatesim, drc,
       electrical, clocks
     - pass; DRC clean in the windows the deck ran; no pin over the slew
       or capacitance limits (worst slew 290.1 ps at SS against 320);
       clock-pin slew at TT 24.5 ps against 60; port skew within 22.6 ps
       against 60.2; static drop 2.17% on VDD and 1.95% on VSS; 92.99 mW at
       the typical corner (an estimate)
   * - design, bench, coverage, mutants, rtl, equiv, crossings, lock
     - pass
   * - slack
     - failed only on the three pending rows of shift-mode hold, under
       which nothing fails now. Setup passes in both modes at every corner
       (+28.6 ps at SS), and hold passes in both modes at every corner
       (+4.9 ps at FF, ``u_pipe.buffer_state[221]`` into
       ``u_pipe.u_wr2.u_macro/wd_in[32]``; +28.7 ps at SS)
   * - goals
     - event rate 991 permille against 1,000 (open)

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist, 100 MHz
     - pass
   * - four-state reset
     - pass
   * - clock insertion and skew, extracted
     - SS: insertion 350.0 ps against 350 (open), at the register
       ``u_pipe.c_state[179]``; registers 302.8 to 350.0 ps, mean 320.4 ps;
       macros 298.9 to 340.6 ps; skew 51.1 ps against 80 (pass). FF: 228.2
       and 36.2 ps (pass). 1,322 buffers and inverters in the tree
   * - SLVT share and clock cell flavours
     - pass
   * - global route against extraction
     - wire capacitance 195.4 pF estimated, 194.3 pF extracted (+0.58%),
       and no path that meets the 35 ps global-route margin fails after
       extraction, both pass; the worst setup slack is 39.6 ps estimated
       against 9.0 ps extracted, 30.7 ps apart against 30 (open)
   * - hand-off views
     - pass: every view written and read back, 248 s

The stage report of the clock-tree script at SS::

    stage       mean (ps)   max (ps)  line (ps)
    root             43.0       43.0         45
    split            22.5       22.5         60
    tap             112.4      132.1         95
    node_in          51.9      117.3         45
    node_out         38.7       48.0         40
    pin              51.9       62.5         45

The macros now lie inside the registers' span, and the latest sinks are
C-stage registers under the loop's branch, at 350.0 ps; the check fails
because the insertion is not below the limit. The split and branch stage
still takes 112.4 ps against its 95 ps line, which is where the remaining
reserve would come from.

Against signoff-4
=================

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (6882a31)
     - signoff-5 (f10bbdb)
   * - setup at sign-off, SS
     - +22.0 ps
     - +28.6 ps
   * - hold, shift mode
     - -32.8 ps (FF), 56 ring-input endpoints
     - passes, +4.9 ps (FF)
   * - hold after the tree's repair
     - -9.7 ps
     - +15.6 ps
   * - routed before the ECO
     - +0.4 ps
     - +9.0 ps
   * - insertion and skew at SS
     - 362.7, 60.7 ps
     - 350.0, 51.1 ps
   * - macros at SS, against the register mean
     - 301.9 to 362.7 ps, mean 322.1 ps
     - 298.9 to 340.6 ps, mean 320.4 ps
   * - global route against extraction, worst slack
     - 47.2 ps apart
     - 30.7 ps apart
   * - hold cells, final database
     - 6,832
     - 6,741
   * - whole run
     - 1 hour 33 minutes
     - 1 hour 25 minutes

The power figure counts each macro twice, as in signoff-4: 44.70 mW of
macro Liberty power plus 29.40 mW of the specification's macro power that
the sign-off adds to each macro instance; standard cells take 18.90 mW.

Pending list
============

The pending list was rewritten from this run: the three rows of shift-mode
hold are removed, and the goal, clock-tree and layer-RC rows carry this
run's figures. With the new list,
``signoff run signoff/telde_rtx.toml --only slack,electrical,clocks`` ran
again on the same databases in a separate output folder::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed

No row is stale and no miss is off the list. With this list, the sign-off's
own checks of this run all pass but the goal of the event rate, which is
open on its row, and the project's clock-tree and layer-RC checks are open
on theirs.

Not checked
===========

Power was reported at the typical corner only. The tree stage's margin is
missed in port paths whose hold cells consume their setup, as in
signoff-4; the loop's own figures at the tree stage were not traced again
in this run.
