=====================================================================
signoff-4: the branch-and-tap clock and the inherited flow
=====================================================================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit 6882a31 with an empty build folder, 8 threads in the flow, from
03:40 to 05:13 (1 hour 33 minutes). It was made as the run of release 1.0;
run signoff-5 of commit f10bbdb, which fixes the two causes found here,
took its place. It is the first full run of the branch-and-tap clock distribution (runs/cts-4.rst,
runs/cts-5.rst) with four branch buffers, the loop's taps on one branch,
nodes moved beside their first tree buffer and macros trimmed to the
register mean (CR-7), of global routing without the tree builder's rules,
with repair on global-route parasitics and resistance-aware routing
(runs/grt-loss-1.rst), of scan chains that start on a core register
(runs/hold-1.rst), of the flow split into its inherited part and the
block's configuration, and of the hand-off views with the abstract's
symmetry and timing models without the input driving cell. The RTL is that
of 8d7a6b7, as in signoff-3. Macro timing and power rest on the abstract,
typical-only macro views, so those figures are estimates.

Two earlier starts of the same run, at ec7a467 and 0d4efe5, were stopped by
hand during synthesis and placement, once for the abstract's symmetry and
once for the bypass selects' place on the loop's branch
(runs/tree-loss-1.rst).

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
     - 57,171 cells at sign-off's count (57,187 in the flow's report),
       7,711 flip-flops; 2.5 minutes
   * - placement
     - +135.3 ps
     - 120 ps, met
     - not judged
     - SLVT cones: 8,868 cells mapped, 14,807 SLVT of 57,927 logic
       instances; 52.7% starting utilization; 5.8 minutes of global
       placement
   * - tree built, before repair
     - -52.4 ps
     - 
     - -59.5 ps
     - split at (66.8, 104.6) um, 4 branch buffers, 28 taps, 66 group
       buffers, 8 nodes moved beside their first buffer, 24 delay buffers
       ahead of 325 nodes, 15 trim buffers on 9 macros; mean register
       clock 385.4 ps; the worst endpoints are the ACK port gate's clones
   * - after the tree's repair
     - -0.6 ps
     - 70 ps, missed by 70.6
     - -9.7 ps
     - 6,650 hold cells in the database (RSZ-0032 reports 5,585, its count
       restarting during the repair); the worst path is the port
       ``cpl_ready`` into ``u_regen.u_cpl_queue.store[5][3]`` (+1.2 ps in a
       session of its own), through a 159 ps hold cell that the port hold
       margin put on it; 16.4 minutes
   * - global route
     - -28.2 ps before repair, +36.3 ps after
     - 35 ps, met
     - 183 hold cells more, 6,832 in the final database
     - overflow cleared after 1 extra iteration, 1,185,078 um; 9.2 minutes
   * - routed, extracted
     - +0.4 ps before the ECO, +10.5 ps after
     - 10 ps (ECO margin)
     - +29.8 ps
     - the ECO swapped 2 cells for a faster flavour
   * - sign-off, extracted
     - +22.0 ps
     - 0, met
     - -32.8 ps (shift mode)
     - ``signoff run``, func mode at SS: ``u_pipe.buffer_bank[1]`` into
       ``u_pipe.c_state[182]``

Detailed routing ended with no violation after nine iterations (26,746,
5,951, 4,955, 469, 172, 38, 5, 5, 0), in 29.9 minutes on 8 threads with a
peak of 16.1 GB (94.8 minutes and 31.9 GB in signoff-3). The routed design
has 1,058,986 um of wire: M2 194,638, M3 301,763, M4 211,201, M5 157,590,
M6 174,268 and M7 19,524 um.

The context loop meets the tree stage's margin. After the tree's repair its
worst path, ``u_pipe.bypass_select[3]`` into ``u_pipe.x_cpl_count[1]``, has
+108.9 ps, with the launch clock at 374.1 ps (late, derated) and the
capture clock at 327.5 ps (early, derated); the loop's own paths from
``x_state`` into ``x_state`` and ``x_base_thermometer`` have +139.5 ps and
more. The tree stage's miss sits in the port paths: their budgets count
from the register nearest the mean arrival, the capture registers under
other branches come earlier, and the hold repair for the ports, at the port
hold margin, puts delay cells of up to 159 ps on inputs that then fall
short of the setup margin.

Sign-off
========

The verdict::

    SIGNOFF FAIL telde_rtx (not signed off): 25 passed; failed: electrical;
    open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, grid, macros, routing, lvs, ir, power, structure,
       parasitics, corners, sdc, exceptions, constrained, gatesim, drc
     - pass; DRC clean in the windows the deck ran; static drop 2.17% on
       VDD and 1.95% on VSS; 92.99 mW at the typical corner (an estimate);
       43,969 timed endpoints, 11 exceptions over 244 endpoints
   * - design, bench, coverage, mutants, rtl, equiv, crossings, lock
     - pass
   * - clocks
     - pass: clock-pin slew at TT 25.9 ps against 60, port skew within
       25.3 ps against 60.2
   * - electrical
     - failed only on the six pending rows of slew, under which nothing
       fails now: no pin is over the slew or capacitance limits (worst slew
       303.5 ps at SS against 320)
   * - slack
     - setup passes in both modes at every corner (+22.0 ps at SS); func
       hold passes at every corner (+9.9 ps at FF, into
       ``u_pipe.u_wr2.u_macro/wd_in[32]``); shift-mode hold misses on the
       ring inputs into the ring port registers: -21.8 ps at SS (15
       endpoints), -26.0 ps at TT (24), -32.8 ps at FF (56)
   * - goals
     - event rate 991 permille against 1,000 (open)

The shift-mode hold miss has moved. The scan inputs, which missed in
signoff-3, now meet hold. The ring inputs miss because shift mode times
them against clk, whose tree reaches the ring registers through the test
clock mux about 100 ps after the reference register, while the flow
constraints left the ring pins out against clk, so the tree's hold repair
never saw them. The flow constraints give them clk's minimum input delay
from commit ef16bec on.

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
     - SS: insertion 362.7 ps against 350 (open), at the bank macros'
       clock pins (bmp0 to bmp2, 359.0 to 362.7 ps); registers 302.7 to
       346.9 ps, mean 322.1 ps; skew 60.7 ps against 80 (pass). FF: 235.3
       and 43.5 ps (pass). 1,319 buffers and inverters in the tree
   * - SLVT share and clock cell flavours
     - pass
   * - global route against extraction
     - wire capacitance 195.7 pF estimated, 194.5 pF extracted (+0.58%),
       and no path that meets the 35 ps global-route margin fails after
       extraction, both pass; the worst setup slack is 47.6 ps estimated
       against 0.4 ps extracted, 47.2 ps apart against 30 (open), on
       ``u_pipe.c_base_thermometer[17]``
   * - hand-off views
     - pass: every view written and read back, 270 s

The stage report of the clock-tree script at SS::

    stage       mean (ps)   max (ps)  line (ps)
    root             43.0       43.0         45
    split            23.0       23.0         60
    tap             113.1      131.9         95
    node_in          52.4      117.9         45
    node_out         38.7       47.9         40
    pin              51.9       63.4         45

Insertion fell from 454.0 to 362.7 ps and skew from 102.6 to 60.7 ps
against signoff-3. The registers end at 346.9 ps, inside the 350 ps limit.
The macros were trimmed to within 20 ps of the register mean on placement
parasitics (365.4 to 400.4 ps against a mean of 385.4 ps) but arrive 37 to
41 ps after the mean once extracted; the cause of that shift between the
estimate and extraction was not traced. The split and branch stage still
takes 113 ps against its 95 ps line.

The global-route comparison refits its own table from this run (C scaled
by 0.9517, R by 1.1721) and finds the estimate optimistic by 47.2 ps on the
path of ``c_base_thermometer[17]``, whose nets gain pin-access vias in
detailed routing (runs/slew-1.rst); a via scale per cut layer does not move
it (runs/rcfit-1.rst).

Against signoff-3
=================

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (9bf4f4f)
     - signoff-4 (6882a31)
   * - setup at sign-off, SS
     - +22.2 ps
     - +22.0 ps
   * - setup after placement, the tree, global route
     - +134.2, -0.1, -24.4 ps
     - +135.3, -0.6, +36.3 ps
   * - routed before the ECO, swaps
     - -9.9 ps, 4
     - +0.4 ps, 2
   * - hold, shift mode
     - -53.5 ps (SS), 13 endpoints behind ``scan_in``
     - -32.8 ps (FF), 56 endpoints behind the ring inputs
   * - slew misses
     - 22 pins at SS, 84 at FF, worst 354.0 ps
     - none
   * - insertion and skew at SS
     - 454.0, 102.6 ps
     - 362.7, 60.7 ps
   * - hold cells after the tree, in the database
     - 6,372
     - 6,650
   * - global-route extra iterations, wire
     - 4, 1,185,014 um
     - 1, 1,185,078 um
   * - detailed routing
     - 94.8 minutes, 31.9 GB
     - 29.9 minutes, 16.1 GB
   * - routed wire
     - 1,057,398 um
     - 1,058,986 um
   * - power at TT (estimate)
     - 92.50 mW
     - 92.99 mW
   * - whole run
     - about 3 hours 40 minutes
     - 1 hour 33 minutes

The power figure counts each macro twice: the sign-off adds the
specification's macro power for static drop (29.40 mW over the 16 macros)
to each macro instance on top of its Liberty power (44.70 mW). Standard
cells take 18.90 mW.

Pending list
============

The pending list was rewritten from this run: the six slew rows are
removed, and the shift-mode hold, clock-tree, layer-RC and goal rows carry
this run's figures and causes. With the new list,
``signoff run signoff/telde_rtx.toml --only slack,electrical,clocks`` ran
again on the same databases in a separate output folder::

    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        33 of 36 items passed

Slack was open on exactly the three listed shift-mode hold rows, so no row
is stale and no miss is off the list. Goals needs the bench's figures and
was judged open in the run itself, and the two own checks were open on
their rows there.

Not checked
===========

Power was reported at the typical corner only. The shift of the macros'
clock arrival between placement parasitics and extraction, and the
optimism of the global-route estimate on the path of
``c_base_thermometer[17]``, were measured but not traced to their cause
in this run.
