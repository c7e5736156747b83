=====================================================
place-8: global placement stops after its last repair
=====================================================

The first full run of the timer mend (commit 7a3c6d8, context word of 62
bits and the read-cycle ``now`` of the timer scan) placed the block at
+55.1 ps of setup at SS against the 120 ps placement margin, where run
signoff-12 had +123.0 ps with the RTL of release 1.3. The run was stopped in
the tree stage. The global placer behaved as in the failing run of
runs/place-7.rst. Its second timing-driven repair, which the placer keeps in
the netlist, ran at iteration 1292 and overflow 0.192 (9,341 buffers
removed and 7,145 put back in place-7's failing run, 8,687 and 6,554 here). The
spreading that followed to the default overflow target of 0.10 raised the
wire length from 896,968 to 1,316,032 um in 93 iterations.

.. code-block:: text

   [INFO GPL-0101]    Iter: 1292, overflow: 0.192, keep resizer changes at: 1, HPWL: 896968118
        1330 |   0.1360 |  9.098898e+05 |   +1.01% |  2.04e-05 |
        1360 |   0.1414 |  1.111549e+06 |   +9.21% |  6.40e-05 |
        1385 |   0.0947 |  1.316032e+06 |          |  1.72e-04 |
   [INFO RSZ-0034] Found 1283 slew violations.
   worst slack max 55.1

The overflow stalled near 0.14 while the density penalty kept rising at the
largest step the placer allows, so the cells were pushed apart faster than
the overflow fell, and the nets that the last repair had buffered at
overflow 0.19 were stretched. In the good runs of place-7 the placer's
divergence check had caught the same rise and reverted to iteration 1406 at
overflow 0.192, which is why those runs ended there. That check is a
safeguard, not a setting, and small changes decide whether it fires.

Fix
===

Global placement stops at overflow 0.18 (``GLOBAL_PLACEMENT_ARGS``), just
after the last timing-driven repair at 0.20, which is where the good runs
ended by the revert. Detailed placement legalizes the rest.

Trials
======

Each trial ran the placement steps of the flow (global placement to the
placement repair) on 4 threads from the floorplan of the run named, and the
stage-margins script timed the placed database as the check does.

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - overflow target
     - global placement end
     - slew misses at design repair
     - setup after placement (ps)
   * - full run of 7a3c6d8
     - release 1.4
     - 0.10
     - iteration 1385, 1,316,032 um
     - 1,283
     - +55.1
   * - tpA
     - release 1.4
     - 0.15
     - iteration 1313
     - 60
     - +120.4
   * - tpB
     - release 1.4
     - 0.18
     - iteration 1302
     - 18
     - +121.7
   * - tpC
     - release 1.3 (floorplan of commit 6096e45)
     - 0.15
     - last timing-driven repair at iteration 1604, overflow 0.194
     - 15
     - +123.0

Up to the last timing-driven repair the trials follow the full run iteration
for iteration. With release 1.3's netlist the 0.15 target gives the same
+123.0 ps as signoff-12, which ended by the revert. The 0.18 target was
taken, since it stops nearest to where the good runs ended and left the
fewest slew misses.

Not checked
===========

The 0.18 target was tried on the netlist of release 1.4 only, and the 0.15
target on both netlists. Whether the last repair always runs at overflow
0.20 depends on the placer's own schedule of timing-driven iterations in
this OpenROAD version. Placement still has no check of its own ahead of the
stage-margins check.
