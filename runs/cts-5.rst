===============================================
cts-5: four branch buffers and the loop's taps
===============================================

The trials build the clock tree on the placement of grt-1 (commit c8be882)
and stop before the tree's setup and hold repair. Each ran the flow's tree
stage from its own copy of the flow on 4 threads, and
``scripts/clock_tree.tcl`` measured the database after node and macro
balancing at SS and FF with placement parasitics (the layer RC table, clock
nets on M6), without derates. The reference is the tree of grt-1 itself,
measured the same way on its ``4_1_cts_unrepaired.odb``.

Cause
=====

In grt-1 the split buffer drove 13 branch buffers over a net of 232 by
152 um. Its output slew was 139.8 ps at SS, the branch inputs saw 150 to
240 ps, and the split stage (split input to tap input) took 132 to 185 ps.
The branch count follows from the taps: the span rule of 50 um and the limit
of 16 nodes made 37 taps of about 10 nodes each, and halving them into
groups of at most 4 left 13 branch buffers. Lines from the traced tree::

    clock_trunk_split (66.8, 104.6)  A  80.7  Y 143.3  slew 139.8  13 loads
    clock_branch_12   (248.9, 104.9) A 211.6  slew 240.5  Y 262.5
    clock_branch_1    (53.7, 89.8)   A 163.5  slew 150.8  Y 208.5

The loop's 732 registers (``x_state``, ``x_base_thermometer``,
``x_next_thermometer``, ``x_cpl_*`` and ``g1_*``) sat under 38 nodes on 15
taps of 8 branch buffers.

Trials
======

d2, taps of up to 32 nodes within 70 um, four branch buffers, one loop tap
   The split's load fell to 4 branch buffers and its output slew to 63 ps.
   Branch buffers were found by halving along the wider side, which gave one
   group a strip 29 by 155 um across the whole west region. All loop nodes
   hung on one BUFx24 tap, 33 nodes over 99 by 120 um. Its clock gates saw
   150 to 206 ps of input slew, its registers spread from 391 to 462 ps
   before balancing, and balancing to the latest node less 30 ps added 929
   delay buffers.
d3, as d2 with branch groups by region and no loop tap
   One branch buffer serves the band's taps and the west region's taps are
   cut into three strips of equal count from south to north. 21 taps under
   4 branch buffers, 519 delay buffers.
d4, as d3 with the loop's nodes on taps of their own under one branch buffer, BUFx24 for trunk, branch and tap buffers
   The nodes over any loop register are clustered apart into 4 taps of 9 or
   10 nodes, and those taps share a branch buffer. BUFx24 has the input
   capacitance of BUFx16f (2.27 fF) and twice its drive. 27 taps under 4
   branch buffers, 325 nodes (66 group buffers), 314 delay buffers.
d6, as d4 with each node moved beside the first buffer below it
   A gate or group buffer whose output drives one tree buffer more than
   10 um away was moved beside it after the tree was built (8 nodes). A
   trial that would have separated BUFx24 from the loop's branch (d3 with
   BUFx24) stopped on a missing variable and was not repeated.

.. list-table::
   :header-rows: 1

   * - trial
     - registers at SS (ps)
     - macros at SS (ps)
     - insertion, skew at SS (ps)
     - insertion, skew at FF (ps)
     - taps, branch buffers, nodes, delay buffers
   * - grt-1 tree
     - 371.6 to 421.5, mean 383.1
     - 361.5 to 435.3
     - 435.3, 73.8
     - 279.7, 55.4
     - 37, 13, 324, 376
   * - d2
     - 389.6 to 439.4, mean 400.5
     - 380.9 to 408.6
     - 439.4, 58.5
     - 271.4, 39.6
     - 24, 4, 325, 929
   * - d3
     - 364.6 to 415.6, mean 376.3
     - 377.0 to 393.3
     - 415.6, 51.0
     - 258.6, 39.6
     - 21, 4, 324, 519
   * - d4
     - 374.5 to 423.7, mean 384.3
     - 387.7 to 402.8
     - 423.7, 49.2
     - 271.1, 40.1
     - 27, 4, 325, 314
   * - d6
     - 351.9 to 404.6, mean 372.7
     - 324.0 to 435.5
     - 435.5, 111.6 (fail)
     - 275.1, 57.5
     - 27, 4, 325, 52

Stage report at SS (mean and max, ps; lines 45, 60, 95, 45, 40, 45)::

    stage      grt-1 tree     d3            d4
    root        47.5  47.5    47.5  47.5    51.0  51.0
    split       33.2  33.2    33.2  33.2    32.6  32.6
    tap        154.0 185.2   124.4 144.7   136.2 153.9
    node_in     62.2 153.2    85.3 161.0    76.0 156.1
    node_out    33.5  70.3    33.3  72.8    35.9  67.0
    pin         52.6  68.8    52.6  69.0    52.7  68.9

and at FF::

    root        24.2  24.2    24.2  24.2    26.7  26.7
    split       32.6  32.6    32.6  32.6    32.3  32.3
    tap         98.4 128.0    77.6  97.5    91.2 110.2
    node_in     35.8  87.3    48.6  90.6    45.7  89.3
    node_out    16.9  31.2    16.8  32.4    18.3  30.0
    pin         31.1  40.6    31.1  40.6    31.1  40.9

The loop's registers and its worst setup paths at SS, from STA on the same
databases (no derate; launch at the late clock arrival, capture at the early one):

.. list-table::
   :header-rows: 1

   * - trial
     - loop registers (ps)
     - taps, branch buffers
     - worst paths, launch to capture (ps)
   * - grt-1 tree
     - 372.4 to 402.3
     - 15, 8
     - ``x_state[56]`` 390.1 to ``x_cpl_count[1]`` 366.2;
       ``x_state[206]`` 377.6 to ``g1_wr_id[13]`` 350.8;
       ``x_state[168]`` 400.5 to ``x_state[174]`` 353.1
   * - d3
     - 370.7 to 415.6
     - 10, 4
     - ``x_state[140]`` 403.1 to ``x_state[59]`` 362.0;
       ``x_state[206]`` 384.3 to ``g1_wr_id[13]`` 349.6;
       ``x_state[168]`` 415.6 to ``x_state[177]`` 352.3
   * - d4
     - 375.8 to 397.6
     - 4, 1
     - ``x_state[62]`` 393.7 to ``g1_found_index[1]`` 367.5;
       ``x_state[140]`` 397.3 to ``x_state[59]`` 366.3;
       ``x_state[56]`` 385.8 to ``x_cpl_count[1]`` 367.3

Results
=======

Four branch buffers took the split stage from 154.0 to 124.4 ps (d3) and
insertion at SS from 435.3 to 415.6 ps, skew from 73.8 to 51.0 ps. The stage
still misses its 95 ps line. The split buffer and its net take 64 to 84 ps
to the branch inputs, the latest being the band's branch buffer 130 um from
the split, and each branch buffer takes 44 to 47 ps over 4 to 6 taps.

The late tail that sets the balancing target comes from clock gate clones
beside the bank macros (``u_x_gate.u_icg_clone27`` to ``clone31``, x = 99
to 111 um). The tree builder's first buffer below ``clone31`` stands at
(86, 141), 23 um from the gate and outside its registers (x = 103 to
114 um), so the gate drives 23 um of wire (GCLK 70 ps after CLK, against
35 ps for a gate beside its buffer), and its 23 registers arrive at 412.9
to 415.6 ps in d3. Balancing to the latest node less 30 ps then delays the
early nodes (519 delay buffers, node input stage 85.3 ps).

One tap over the whole loop is not drawable at this placement: the loop's
registers cover 99 by 120 um, and d2 shows what one buffer over them gives.
The loop's own taps under one branch buffer (d4) keep the loop's registers
within 21.8 ps of each other, against 29.9 ps in grt-1 and 44.9 ps in d3,
and the worst loop paths see 18 to 31 ps of late launch against early
capture, against 24 to 47 ps in grt-1. Its insertion is 8 ps above d3, at
C-stage registers (``c_base_thermometer``, ``bypass_select``) under a gate
clone at (108.8, 143.6) whose first buffer again stands 22.6 um away.

Moving such nodes beside their buffer (d6) removed that tail: the latest
node fell from 443.9 to 418.5 ps before balancing, delay buffers from 314
to 52, and registers now span 351.9 to 404.6 ps at SS. The macros then
failed skew: the macro clock climb (CR-7) took ``ctx3`` to 324.0 ps, while
``bmp0`` stayed at 435.5 ps. d6 is therefore not in the flow until the macro
climb keeps the level nearest the register mean.

Not checked
===========

The trials stop before repair, so hold cells, setup after the tree's repair,
``check_placement`` after repair, routing of the four branch nets and
extracted figures are unknown. Clock-pin slew at TT was not measured; the
widest tap net has 21 loads against 16 before. Insertion misses 350 ps in
every trial.
