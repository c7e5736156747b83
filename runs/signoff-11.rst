==================================
signoff-11: release 1.2
==================================

``make signoff``, with no arguments, ran on 8 threads in a clean clone with
an empty build folder, from 20:58 to 22:36. It is the run that gives release
1.2 (commit 2060b35) its verdict. The clone was made at commit 4fdaa28, whose
flow is that of the release, and its checkout was moved forward to 2060b35
during detailed routing, before the final stages and the sign-off step. The
commits between the two change only records, documents, the README and the
pending list, which no flow stage reads; the sign-off step read the release's
record and pending list. The run was held for about 16 minutes in global routing
and resumed, so that the record of run signoff-10 was committed before its
sign-off step began. Macro timing and power rest on the abstract,
typical-only macro views, so those figures are estimates.

The final DEF and the synthesized netlist are byte for byte those of run
signoff-10 (md5 10df0765 and 89a7228e), so the stage figures, the layout and
the own checks' figures of runs/signoff-10.rst hold for this run.

The verdict::

    SIGNOFF PASS telde_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed: the run's figures lie within 2% of
``runs/signoff.csv``. The worst paths of the sign-off's reports equal
signoff-10's::

    func  SS setup   +49.7 ps  u_pipe.c_state[155] -> u_pipe.x_state[57]
    func  FF hold    +12.6 ps  u_pipe.w1_state[222] -> u_pipe.u_wr2.u_macro

Own checks: six passed (scan shift, four-state reset, the SLVT share, the
layer RC table, the hand-off views and the stage margins), and the
clock-tree check is open on its pending row, at 330.2 ps of insertion at SS
against the plan's 330 ps stage budget. The block is therefore not signed
off with every own check met.
