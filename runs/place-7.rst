======================================================
place-7: placement with the layer table of signoff-8
======================================================

The first full run of commit 335dc31, with the layer table fitted to run
signoff-8 (runs/rcfit-3.rst) and the RTL of 802ec44 (readies masked by the
synchronized reset), placed the block at +7.3 ps of setup at SS against the
120 ps margin, where run signoff-8 had +121.8 ps. The run was stopped in the
tree stage. The global placer had ended 43% above signoff-8 in wire length,
design repair then found 1,243 slew misses where signoff-8 found 7, and the
cones of the context loop no longer fitted in the SLVT share left for them,
so placement's setup repair started from -526.8 ps.

Trials
======

Each trial ran the placement steps of the flow (global placement to the
placement repair) from the floorplan of the run named, with the flow of
335dc31 and one change. The placer gives the same result on 3 and on 8
threads: the trial of 335dc31 itself on 3 threads ended at the same
iteration, overflow and wire length as the full run on 8.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL, table
     - global placement end
     - slew misses at design repair
     - loop cones under 170 ps, mapped to SLVT
     - setup before and after the placement repair (ps)
   * - signoff-8
     - 1.1, route-2's
     - reverted to iteration 1406, overflow 0.192, 905,898 um
     - 7
     - 7,974 of 7,974
     - +37.8, +121.5
   * - 335dc31 (full run, 8 threads)
     - 802ec44, signoff-8's
     - iteration 1858, overflow 0.099, 1,364,586 um
     - 1,243
     - 12,388 of 14,153
     - -526.8, +7.3
   * - 335dc31 on 3 threads
     - 802ec44, signoff-8's
     - iteration 1858, overflow 0.099, 1,364,586 um
     - as the full run
     - as the full run
     - as the full run
   * - old table
     - 802ec44, route-2's
     - reverted to iteration 1612, overflow 0.192, 956,054 um
     - 15
     - 8,765 of 8,765
     - +86.9, +123.0
   * - old RTL
     - 1.1, signoff-8's
     - iteration 1176, overflow 0.100, 882,876 um
     - 65
     - 9,784 of 9,784
     - +36.2, +120.6
   * - resizing virtual
     - 802ec44, signoff-8's, ``GPL_KEEP_OVERFLOW`` 0
     - iteration 755, overflow 0.099, 794,547 um
     - 2,836
     - 11,629 of 16,056
     - -657.9, +4.5
   * - overflow 0.2
     - 802ec44, signoff-8's, ``-overflow 0.2``
     - iteration 1771, overflow 0.196, 956,473 um
     - 1,286
     - 12,640 of 13,690
     - -212.6, +97.9

In the full run the placer kept the resizer's changes of its second
timing-driven iteration at overflow 0.19 (1,136 buffers in, 9,341 removed and
7,145 put back), and the spreading that followed raised the wire length from
956,012 to 1,364,586 um while the overflow fell to its target. Stopping at
overflow 0.2, before that iteration, kept the wire length of the good runs
but not their slew or slack, and leaving the resizing virtual was worse. The
cause of the many slew misses behind the same wire length was not traced.

Taken
=====

Either change alone placed the block within its margin, so the release keeps
the RTL fix of 802ec44, which closes a fault at the ports, and goes back to
route-2's table values. The fit to signoff-8 stays in runs/rcfit-3.rst and in
the history of ``flow/layer_rc.tcl``. Route-2's table gave the global-route
estimate +35.1 ps against +33.4 ps extracted on signoff-8's databases with
the reworked check, 1.7 ps apart, and 4.67% more wire capacitance than
extraction, within the 5% limit.

Not checked
===========

The placer's divergence was shown on this one floorplan and netlist only. It
does not depend on the thread count, but a small change to the netlist or the
table moves the placer from one outcome to the other, so a later change can
bring it back. No flow step guards against it yet; the stage-margins check
reports it as a placement margin miss.
