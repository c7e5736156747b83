==========================================
cts-2: tree builder settings on route-2
==========================================

Three trees were built on the placed database of route-2 with the clock-tree
hook of commit 12082b3 (gate cloning, repair of the enable nets, macro
stand-ins and macro balancing), without timing repair, on 2 threads each.
Arrivals were measured by ``scripts/clock_tree.tcl`` at SS with placement
parasitics and clock wires estimated on M5. The macro figures rest on the
abstract, typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - tree builder arguments
     - gate tree depth, mean wire
     - register tree depth, mean wire
     - register mean (ps)
     - insertion / skew (ps)
   * - route-2 as built
     - flow of 891fe77
     - 
     - 
     - 455.7
     - 502.2 / 113.6
   * - t2
     - buffer list BUFx12 and BUFx16f (LVT) only
     - 4, 374.7 um
     - 6, 181.8 um
     - 459.3
     - 507.6 / 110.9
   * - t4
     - the flow's buffer list, without ``-balance_levels``
     - 4, 374.7 um
     - 6, 181.8 um
     - 459.3
     - 507.6 / 110.9
   * - t5
     - as t4, gate clusters of 12 within 120 um, register clusters of 30
       within 60 um
     - 3, 368.4 um
     - 4 to 5, 172.1 um
     - 428.3
     - 507.9 / 145.5

The tree builder splits the clock into a tree for the 128 clock-gate pins
and one for the 2,168 ungated registers, and builds a tree of depth 2 or 3
under each gate. It took BUFx16f for the root, the leaves and its
characterization in every trial, so the buffer list made no difference, and
this version reports ``-balance_levels`` as obsolete (CTS-0132), so t2 and t4
gave the same tree. Larger clusters removed a level from each tree and moved
the register mean 31 ps earlier, but the latest registers (the timer's
divider and the ring synchronizers) stayed at 508 ps and the skew rose to
145 ps. Two more trials with ``-delay_buffer_derate`` at 0 and 0.5 (t6, t7)
built the same tree as t4.

The clock paths of t2's earliest and latest registers at SS::

    latest: u_regen.u_rtx_queue.spare1[51]                      arrival (ps)
      clk pin                                                     19.8
      three wire buffers of the root net's repair (SLVT)         122.4
      five delay buffers (delaybuf_33 to 37)                     233.2
      seven register-tree levels, fan-out 1, 2, 5, 3, 2, 14, 19  507.6
    earliest: u_pipe.x_state[291]
      three wire buffers as above                                122.4
      four gate-tree levels                                      270.3
      clock gate (ICGx1)                                         309.3
      three levels under the gate                                396.7

About 120 ps go to the wire from the clk pin in the south-west corner, 111
ps to the delay buffers that the tree builder puts ahead of the register
tree, and the register tree's upper levels drive one or two loads each.

The wire buffers on the root net are SLVT, because the tree builder's repair
of that net takes any buffer, against the rule of LVT and RVT clock cells.
They are also present in route-2's final database, where the SLVT check
listed them beside the dummy loads. The clock-tree hook now swaps every SLVT
cell on a clock network for its LVT twin of the same footprint; in t6 and t7
that swapped three cells and moved the insertion from 507.6 to 530.4 ps.

None of the settings tried changes the flow. The trunk of the
specification (M6 and M7 at double width and spacing from the pin to the
taps), with the taps driving the gates and the register tree directly, is
the change that addresses the pin wire and the delay chain, and it has not
been built.
