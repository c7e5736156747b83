==================================
signoff-16: release 1.4
==================================

``make signoff``, with no arguments, ran on 8 threads in a clean clone of
the release commit 408593f with an empty build folder, from 14:48 to 16:23,
beside a CI rehearsal for its first 16 minutes. It is the run that gives
release 1.4 its verdict. Macro timing and power rest on the abstract,
typical-only macro views, so those figures are estimates.

The final DEF and the synthesized netlist are byte for byte those of run
signoff-15 (md5 71af6744 and 73a0f701), so the stage figures, the layout and
the own checks' figures of runs/signoff-15.rst hold for this run.

The verdict::

    SIGNOFF PASS telde_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (19 of 19 items): the run's figures lie within 2% of
``runs/signoff.csv``. The worst paths of the sign-off's reports equal
signoff-15's::

    func  SS setup   +56.0 ps  u_pipe.bypass_select[3].from_loop -> u_pipe.x_state[57]
    func  FF hold    +14.3 ps  u_pipe.w1_state[279] -> u_pipe.u_wr0.u_macro/wd_in[105]

Own checks: all seven pass (scan shift, four-state reset, clock tree, the
SLVT share, the layer RC table, the hand-off views and the stage margins),
with 305.6 ps of clock insertion at SS against the plan's 330 ps stage
budget and 54.9 ps of skew. The pending list is empty. The block is signed
off: one run gives SIGNOFF PASS and every own check passes in it.
