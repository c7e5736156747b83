==================================
signoff-12: record run of 1.3
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads in a clean clone of
commit 6e20488 with an empty build folder, from 23:24 to 00:49. The flow
took 60 minutes to the final database, beside a routing trial on 6 threads
and a CI run for parts of that time, and the sign-off and own checks 25
minutes. Against
release 1.2 the flow places a macro's clock buffer that climbs, and each
trim, beside the driver of the net that it joins (runs/cts-8.rst), and the
benches read the DUT's ports from one include file. The RTL and the layer
table are those of release 1.2. Macro timing and power rest on the
abstract, typical-only macro views, so those figures are estimates.

Sign-off
========

The verdict::

    SIGNOFF PASS telde_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the record (``runs/signoff.csv``), so the record check did not
judge it. The worst paths of the sign-off's reports::

    func  SS setup   +41.3 ps  u_pipe.c_state[107] -> u_pipe.x_state[57]
    func  SS hold    +37.9 ps  u_intake.bucket_sequence[17][2] -> u_pipe.c_psn_lap[18]
    func  FF setup  +233.6 ps  ack_valid -> u_intake.u_ack_port_gate.u_icg_clone8
    func  FF hold    +15.6 ps  u_pipe.x_state[172] -> u_pipe.w1_state[172]
    shift SS setup +1134.7 ps  ring_rst_n -> u_ring_reset_sync.stage1
    shift SS hold    +37.9 ps  u_intake.bucket_sequence[17][2] -> u_pipe.c_psn_lap[18]
    shift FF setup +1166.6 ps  ring_rst_n -> u_ring_reset_sync.stage1
    shift FF hold    +15.6 ps  u_pipe.x_state[172] -> u_pipe.w1_state[172]

Slew and capacitance pass at every corner, the clock-pin slew at TT is 29.6
ps, DRC and LVS pass, static IR drop is 2.17% on VDD and 1.95% on VSS, power
93.59 mW at TT (each macro counted twice), 60,003 cells at synthesis, cell
area 9,223.6 um2, wire 1,092,716 um. Gate-level simulation passes its 24
runs on the benches that now share one include file.

Stages
======

From the stage-margins check, worst setup at SS after each stage's repair::

    stage          database        slack (ps)  margin (ps)  result
    placement      3_place.odb         +123.0          120  pass
    clock tree     4_cts.odb            +75.4           70  pass
    global route   5_1_grt.odb          +70.4           35  pass
    sign-off       report.json          +41.3            0  pass

Placement repeats signoff-10's to the last figure. The tree stage's hold
repair reached its 20 ps target in the estimate (signoff-10 stopped at +17.6
ps), and the global-route stage's repair ended its own log at +66.3 ps
against its 70 ps target (RSZ-0062) and added 168 hold cells. The routed
database before the ECO stood at +33.4 ps with the flow's extraction, above
the ECO's 10 ps margin, and the ECO swapped nothing.

Own checks
==========

All seven pass: scan shift (24 chains), four-state reset, the SLVT share
(22.4%), the layer RC table, the hand-off views, the stage margins and the
clock tree.

The clock-tree check gives 322.9 ps of insertion at SS, extracted, at
``u_pipe.c_state[345]``, within the plan's stage budget of 330 ps, and skew
of 68.3 ps. At FF, 219.8 and 49.8 ps. By stage at SS::

    stage       mean (ps)   max (ps) latest (ps)  line (ps)
    root             43.0       43.0       43.0         45
    trunk            26.8       26.8       26.7         60
    branch          107.0      129.9      126.4         95
    tap              43.8       78.0       51.4         45
    node             30.9       42.1       39.0         40
    leaves           27.1       39.6       36.4         45
    total                                 322.9        330

Against signoff-10 the latest register's tap stage fell from 58.3 to 51.4 ps
and its node stage from 41.9 to 39.0 ps. The split and branch stage stays
above its 95 ps line, on the band's path.

The layer RC check gives +70.4 ps estimated against +41.3 ps extracted,
29.1 ps apart against the 30 ps limit, wire capacitance +3.59%, and no
endpoint that meets the 35 ps margin at global route and fails after
extraction. The distance is that of the context loop, on which the estimate
is optimistic (runs/rcfit-2.rst, runs/rcfit-3.rst); in signoff-10 it was
21.4 ps.

Not checked
===========

The layer RC check passed with 0.9 ps to spare under its 30 ps limit. Its
distance is 7.7 ps larger than signoff-10's, on the same RTL and table. At
sign-off the worst path now starts at ``u_pipe.c_state[107]``, a register
under the band's ``clock_tap_39``, whose clock arrives 23.8 ps earlier than
that of signoff-10's start register ``u_pipe.c_state[155]``. Its data path
crosses from the band to the loop's x stage and is 34.7 ps longer. How the
two runs' repairs left this path was not traced. Power was computed at TT only.
