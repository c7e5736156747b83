=================================================
cts-6: one leaf level under each node
=================================================

Run signoff-5 measured 350.0 ps of clock insertion at SS, extracted, against
the 350 ps limit, at the band's C-stage registers. The trials below build the
tree on the placement of signoff-5 (commit f10bbdb, ``3_place.odb``) with the
flow of that commit and one change each, on 3 or 4 threads, and stop after
node and macro balancing. ``scripts/clock_tree.tcl`` measured each
``4_1_cts_unrepaired.odb`` at SS and FF with placement parasitics (the layer
RC table, clock nets on M6), without derates. This estimate reads signoff-5's
own tree at 398.1 ps, 48 ps above its extraction, so only the differences
between the trials count.

Cause
=====

Every node but five reached its registers through two buffer levels. The
tree builder puts a buffer of its own at the root of each tree below a node,
and with clusters of 20 to 36 registers that buffer only split into two or
three leaf buffers beside it. The leaf stage took 52.6 ps on average against
the plan's 45 for one level. A trace of the latest register at sign-off::

    clock_tap_25                        BUFx24   in 193.9  out 236.3   19 loads
    u_pipe.u_c_gate.u_icg_clone62       ICGx1 R  in 247.1  out 290.1    1 load
    clkbuf_0_u_pipe.c_clock_clone62     BUFx16f  in 290.4  out 319.9    2 loads
    clkbuf_1_1__f_u_pipe.c_clock_clone62 BUFx16f in 321.4  out 347.0   11 loads
    u_pipe.c_state[179]/CLK                                   350.0

Taps of up to 32 nodes gave their nodes 60 to 90 ps of input slew, and the
latest nodes after balancing hung on the west region's largest taps. Node
balancing only delays early nodes, so the latest node sets the insertion.

Trials
======

flat
   The post-tree hook takes out the tree builder's first buffer wherever it
   drives at most four leaf buffers, and the node drives them itself; clock
   gates become ICGx3 in RVT, group buffers BUFx12f (321 nodes).
flat, ICGx5
   As flat with ICGx5 in LVT. It has the clock input capacitance of ICGx1
   (2.13 fF) and takes 42 ps at 10 fF and 60 ps of input slew at SS, against
   58 ps for ICGx3 and 91 ps for ICGx1 in RVT (the kit's tables).
taps of 16
   As flat, ICGx5, with ``CLOCK_TAP_NODES`` 16, and four, five or six branch
   buffers.
band on the trunk
   As taps of 16 with six branches, the band's branch buffer fed from the
   root's net instead of the split.
split at the minimax point
   As taps of 16, the split at the point that minimizes the longest
   distance to its branch buffers, in place of the register centroid.

.. list-table::
   :header-rows: 1

   * - trial
     - tap stage mean / max (ps)
     - leaf stage mean (ps)
     - registers mean / max, SS (ps)
     - skew SS (ps)
     - max FF (ps)
     - delay buffers
     - tree cells
   * - signoff-5's tree
     - 134.1 / 147.3
     - 52.6
     - 366.5 / 398.1
     - 51.2
     - 265.0
     - 24
     - 1,322
   * - flat
     - 134.1 / 147.3
     - 29.6
     - 359.3 / 398.0
     - 53.7
     - 255.6
     - 244
     - 1,213
   * - flat, ICGx5
     - 134.7 / 147.9
     - 27.2
     - 341.3 / 375.9
     - 54.5
     - 248.4
     - 46
     - 1,008
   * - taps of 16, four branches
     - 139.0 / 147.4
     - 27.2
     - 338.8 / 366.3
     - 47.8
     - 241.6
     - 13
     - 981
   * - taps of 16, five branches
     - 137.4 / 153.5
     - 27.1
     - 340.1 / 375.2
     - 49.0
     - 249.0
     - 130
     - 1,099
   * - taps of 16, six branches
     - 137.7 / 160.8
     - 27.1
     - 331.0 / 369.6
     - 58.3
     - 243.9
     - 7
     - 983
   * - band on the trunk, six branches
     - 120.5 / 129.6 (root to split 76.0)
     - 27.0
     - 355.7 / 381.4
     - 44.6
     - 248.0
     - 57
     - 1,028
   * - split at the minimax point, six branches
     - 143.7 / 153.7 (root to split 59.9)
     - 27.1
     - 366.0 / 390.2
     - 44.5
     - 256.5
     - 67
     - 1,046

With ICGx3 in RVT the flattened gates took 50 to 67 ps with four leaf buffers
to drive, and balancing added 244 delay buffers to follow the latest node.
ICGx5 in LVT took that back. The band's branch on the root's net and the
split moved towards the band both lengthen the trunk's loaded net, and the
root to split stage rose from 32.6 to 60 to 76 ps, more than the band gained.

Taken
=====

Node flattening with ICGx5 and BUFx12f (``CLOCK_NODE_GATE``,
``CLOCK_NODE_GROUP``, ``CLOCK_NODE_LEAVES`` = 4), taps of at most 16 nodes and
four branch buffers: 31.8 ps less insertion and 27.7 ps less mean arrival at
SS than signoff-5's tree on the same placement and estimate, 23.4 ps less at
FF, skew 47.8 ps.

The same flow then ran the tree stage with its repairs and global routing on
the same placement (4 threads, 10.7 and 11.9 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - taken
   * - setup before the tree's repair (ps)
     - -52.4
     - +6.5
   * - setup after the tree's repair (ps)
     - -0.6
     - -3.0 (TNS -16.2)
   * - hold after the tree's repair (ps)
     - +15.6
     - +19.3
   * - hold cells at the tree
     - 5,372
     - 4,553
   * - setup at global route, before and after its repair (ps)
     - -28.5, +36.3
     - -19.9, +37.0
   * - global-route wire
     - 1,184,503 um
     - 1,183,441 um

Not checked
===========

The trials were not extracted or routed, so the gain at sign-off is not
known until a full run. The split and branch stage still exceeds its 95 ps
line by about the same as before; neither of the two tried changes to the
trunk helped. The tree stage's margin stays missed in port paths behind
hold cells, as in signoff-5.
