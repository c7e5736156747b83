==================================
signoff-13: release 1.3
==================================

``make signoff``, with no arguments, ran on 8 threads in a clean clone of
the release commit d722563 with an empty build folder, from 01:00 to 02:27,
with no other run beside it. It is the run that gives release 1.3 its
verdict. Macro timing and power rest on the abstract, typical-only macro
views, so those figures are estimates.

The final DEF and the synthesized netlist are byte for byte those of run
signoff-12 (md5 f99453d9 and 89a7228e), so the stage figures, the layout and
the own checks' figures of runs/signoff-12.rst hold for this run.

The verdict::

    SIGNOFF PASS telde_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed: the run's figures lie within 2% of
``runs/signoff.csv``. The worst paths of the sign-off's reports equal
signoff-12's::

    func  SS setup   +41.3 ps  u_pipe.c_state[107] -> u_pipe.x_state[57]
    func  FF hold    +15.6 ps  u_pipe.x_state[172] -> u_pipe.w1_state[172]

Own checks: all seven pass (scan shift, four-state reset, clock tree, the
SLVT share, the layer RC table, the hand-off views and the stage margins),
with 322.9 ps of clock insertion at SS against the plan's 330 ps stage
budget and 68.3 ps of skew. The pending list is empty. The block is signed
off: one run gives SIGNOFF PASS and every own check passes in it.
