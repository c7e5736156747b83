=================================
signoff-8: release 1.1
=================================

``make signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran in a
clean clone of commit 280744a with an empty build folder, from 10:40 to
12:44 (2 hours 4 minutes), beside other full runs and CI for much of the time. It is the run
of release 1.1. Against run signoff-7 (commit b87e0ef) it adds the bench's
forward-branching scoreboard (scoreboard-2), the window-invariant proof
(mutants-2) and records; the RTL and the flow are unchanged. Macro timing
and power rest on the abstract, typical-only macro views, so those figures
are estimates.

The flow repeated signoff-7 exactly: the final DEF and the final netlist of
the two runs are byte for byte the same (md5 e31778a3 and 54312234), so the
stage figures, the layout and the own checks' figures of runs/signoff-7.rst
hold for this run, and the integration notes and the README take them as
this run's.

Sign-off
========

The verdict::

    SIGNOFF PASS telde_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed: lock, design, bench (12 runs), coverage
(99.6% of lines, 98.8% of branches), mutants (29 of 30, 18 of 20 in control
logic, the survivors 11, 104 and 105), rtl, equiv, crossings, structure,
size, placement, macros, grid, routing, lvs, drc, parasitics, corners,
slack (+33.4 ps setup at SS, +9.5 ps hold at FF, both modes), electrical,
clocks (clock-pin slew 25.9 ps at TT), sdc, constrained, exceptions, power
(93.39 mW at TT, counting each macro twice), ir (2.17%), gatesim (24 of 24)
and goals (event rate 1,000 permille, bank run 502, send to grant 5 cycles,
ACK to retransmit 8). Power differs from signoff-7's 93.37 mW, since the
workload run's activity comes from the bench, whose scoreboard changed.

The bench now judges with the new scoreboard, and the list's twelve runs,
coverage, mutants and gate-level simulation pass with it.

Own checks
==========

Three passed: scan shift, the SLVT share and the hand-off views. Two are
open on their pending rows: clock insertion 351.1 ps at SS against 350
(240.3 ps at FF), and the global-route estimate, -28.1 ps against +7.4 ps
extracted, 35.5 ps apart against 30. The four-state reset check failed with
23,929 unknown samples, as in signoff-7.

The four-state failure, the clock insertion and the global-route estimate
against extraction are those of signoff-7, whose record traces them. The
four-state fix of commit c9a58cb has the same function and passes the check
on the RTL, but the release's layout was built from the RTL before it.

Not checked
===========

Power was reported at the typical corner only. The tree stage's margin is
missed (+42.2 ps against 70), in port paths behind hold cells.
