=====================================================
rcfit-4: the layer table fitted to run signoff-10
=====================================================

The flow's layer table ``flow/layer_rc.tcl`` still holds the values fitted
to run route-2, because the fit to signoff-8 made the global placer diverge
(runs/place-7.rst). This record fits the table again to the routed database
of run signoff-10 (commit 4fdaa28, release 1.2) and tries it in placement
before any full run uses it.

Fit
===

``make layer-rc`` ran on signoff-10's ``5_2_route.odb`` against its
``5_1_grt.odb``, on 3 threads, with ``RC_RUN=signoff-10`` and
``RC_COMMIT=4fdaa28``. The fit reproduces the extracted total C within
0.03% and total R within 0.05%, and scales the layers by 0.9493 (C) and
1.1426 (R) from routed to global-route lengths. The table is kept in this
record and was not committed to the flow.

.. list-table::
   :header-rows: 1

   * - layer
     - route-2 (in use), R kohm/um
     - signoff-10, R kohm/um
     - route-2 (in use), C fF/um
     - signoff-10, C fF/um
   * - M2
     - 0.03444
     - 0.03394
     - 0.1864
     - 0.1856
   * - M3
     - 0.03627
     - 0.03575
     - 0.1543
     - 0.1458
   * - M4
     - 0.02090
     - 0.02059
     - 0.2162
     - 0.2070
   * - M5
     - 0.02201
     - 0.02170
     - 0.1565
     - 0.1601
   * - M6
     - 0.01377
     - 0.01356
     - 0.2035
     - 0.1920
   * - M7
     - 0.01451
     - 0.01432
     - 0.1436
     - 0.1350
   * - signal wires
     - 0.02198
     - 0.02320
     - 0.1910
     - 0.1843

Placement trial
===============

The placement steps of the flow (global placement to the placement repair)
ran from signoff-10's floorplan with the flow of 378789b and the new table,
on 3 threads.

.. list-table::
   :header-rows: 1

   * - table
     - global placement end
     - slew misses at design repair
     - loop cones under 170 ps, mapped to SLVT
     - setup before and after the placement repair (ps)
   * - route-2's (signoff-10)
     - reverted to iteration 1612, overflow 0.192, 956,054 um
     - 15
     - 8,765 of 8,765
     - +86.9, +123.0
   * - signoff-10's
     - iteration 1191, overflow 0.099, 966,574 um
     - 204
     - 11,276 of 11,276
     - +35.2, +120.1

With the new table the placer ran on to its overflow target instead of
reverting, kept the wire length of the good runs, and did not diverge as in
place-7. Design repair found 204 slew misses against 15, and the placement
repair ended at +120.1 ps, 0.1 ps above the 120 ps placement margin and 2.9
ps below the table in use.

Taken
=====

The flow keeps route-2's table. The refit moves no layer by more than 6%,
the table in use passes the layer-RC check on the release (21.4 ps from
extraction, wire capacitance +3.61%), and with the refit the placement
margin would rest on 0.1 ps.

Not checked
===========

The tree stage, global routing and the layer-RC check were not run with the
new table, so its own distance from extraction is not known.
