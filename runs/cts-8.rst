=============================================================
cts-8: macro clock buffers beside their net's driver
=============================================================

Run signoff-10 (release 1.2) measured 330.2 ps of clock insertion at SS,
extracted, at ``u_pipe.c_state[345]``, 0.2 ps over the plan's stage budget
of 330 ps. This record traces that path, tries two fixes, and gives the
full run that took the second.

Cause
=====

The latest registers hang on ``clock_tap_38``, a tap of the band. A trace of
signoff-10's extracted database at SS, without derates::

    clock_trunk_split   BUFx24  in  69.7  out 115.5   3 loads, net hpwl 212.7 um
    clock_branch_1      BUFx24  in 138.5  out 185.9  10 loads, net hpwl 170.5 um
    clock_tap_38        BUFx24  in 194.2  out 241.5  14 loads, net hpwl 130.6 um
    u_pipe.c_state[345]/CLK                  330.2

The taps of the west region see their input at 175 to 178 ps, the four band
taps at 194 to 200 ps. Two kinds of cell that the tree stage adds after the
taps are built spread the band's nets:

* Six macro clock buffers (``clkbuf_macro_*``, BUFx16f) had climbed from
  their leaf nets onto ``clock_tap_38``'s net. Each stayed at its macro, so
  the tap, which the clustering had given 8 nodes within 70 um, drove 14
  loads over 130.6 um.
* Six trim buffers (``clock_delay_*``, BUFx2), which the macro balancing cuts
  in ahead of a macro that climbed too far, hung on ``clock_branch_1``'s net
  at the macros, between x = 162 and 272 um. The branch net, 124 um across
  its four taps, reached 170.5 um.

Trials
======

Each trial built the tree on signoff-10's placement (``3_place.odb``, commit
4fdaa28) with the flow given, on 2 threads, and stopped after node and macro
balancing. ``scripts/clock_tree.tcl`` measured ``4_1_cts_unrepaired.odb`` at
SS with placement parasitics (the flow's layer table, clock nets at the M6
values), without derates. This estimate reads signoff-10's own tree at 367.9
ps, 37.7 ps above its extraction, so only differences count.

trims beside the driver
   A trim stands beside the driver of the net that it is cut into and drives
   the wire out to its macro.
buffers and trims beside the driver
   As before, and a macro clock buffer that climbs stands beside the driver
   of the net that it joins, and goes back to its macro if it climbs back
   down to its first net.

.. list-table::
   :header-rows: 1

   * - trial
     - registers mean / max, SS (ps)
     - latest path: branch / tap / node stage (ps)
     - skew SS (ps)
     - max FF (ps)
     - trim buffers
   * - signoff-10
     - 320.1 / 367.9
     - 142.6 / 61.6 / 41.1
     - 67.7
     - 244.3
     - 9
   * - trims beside the driver
     - 320.1 / 365.2
     - 136.3 / 63.2 / 43.1
     - 65.0
     - 242.8
     - 3
   * - buffers and trims beside the driver
     - 320.1 / 349.8
     - 137.7 / 51.4 / 38.3
     - 47.5
     - 240.5
     - 2

Moving the trims alone took three ps off, because most macros now stopped
one level lower and fewer trims were needed. Moving the climbing buffers as
well took 18.1 ps off the latest register and 20.2 ps off the skew, with the
mean unchanged. The macros' clock arrivals stay within 320 to 358 ps against
a register mean of 336.9 ps, as before.

Wide trunk wires
----------------

A second trial took signoff-10's ``4_cts.odb``, gave the root, split and
branch nets a rule of 0.16 um width and 0.072 um spacing on M6 and M7 (the
next width that the kit's width table allows), and routed it globally
without repair and in detail on 6 threads (0 router markers). OpenRCX with
the kit's rules extracted both this database and signoff-10's
``5_2_route.odb``.

.. list-table::
   :header-rows: 1

   * - database
     - insertion SS (ps)
     - skew SS (ps)
     - trunk / branch stage, latest (ps)
     - R of the root net (ohm)
   * - signoff-10, minimum width
     - 330.2
     - 71.8
     - 26.7 / 124.5
     - 2,243
   * - wide trunk, split and branch nets
     - 332.8
     - 74.9
     - 25.8 / 128.4
     - 2,279

The kit's extraction rules hold one width a layer, so OpenRCX gives a 0.16
um wire the resistance of a minimum one, and the sign-off, which extracts
with the same rules, would too. Only the added capacitance shows. The
router also joined the wide wires with single-cut vias (VIA56, VIA67), and
the kit's deck asks that a V5 or V6 span the width of the M6 or M7 wire
that it lands on (V5.M6.AUX.2, V6.M7.AUX.2). The deck was read, not run, on
this layout. Wide wires were not taken.

Taken
=====

Macro clock buffers that climb, and trims, stand beside their net's driver
(``flow/post_cts.tcl``, commit eff8831). Wide wires and the refitted layer
table (runs/rcfit-4.rst) are not used.

Full run
========

Run signoff-12 (commit 6e20488, runs/signoff-12.rst) built the tree of the
second trial on the same placement, with the same balancing figures, and
measured 322.9 ps of insertion at SS, extracted, at ``u_pipe.c_state[345]``,
within the 330 ps stage budget, and 68.3 ps of skew. At FF, 219.8 and 49.8
ps. The clock-tree check passes.

.. list-table::
   :header-rows: 1

   * - run
     - insertion SS (ps)
     - skew SS (ps)
     - latest path: branch / tap / node stage (ps)
     - insertion FF (ps)
   * - signoff-10
     - 330.2
     - 71.8
     - 124.5 / 58.3 / 41.9
     - 219.1
   * - signoff-12
     - 322.9
     - 68.3
     - 126.4 / 51.4 / 39.0
     - 219.8

Extraction gave 7.3 ps of the 18.1 ps that the estimate promised, and 3.5
ps of skew against 20.2. The split and branch stage of the band's path
stays above its 95 ps line.

Not checked
===========

The trials were neither repaired nor routed, except the wide-wire trial,
which was routed without the global-route repair. The deck was not run on
the wide-wire layout. Why extraction kept less of the gain than the estimate
was not traced.
