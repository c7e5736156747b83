==================================================================================
rcfit-3: the layer table fitted to signoff-8, and the check on the flow's estimate
==================================================================================

The layer-RC check of runs signoff-7 and signoff-8 put the global-route
estimate at -28.1 ps and the extraction of ``5_2_route.odb`` at +7.4 ps,
while the flow's global-route repair ended at +35.1 ps, the ECO's
extraction of the same database gave +29.9 ps and sign-off +33.4 ps. This
study traced the differences on signoff-8's databases (commit 280744a,
``5_1_grt.odb``, ``5_1_grt.sdc``, ``5_2_route.odb`` and the run's platform
copy), fitted the table again from them, and changed the check so that it
judges the estimate that the flow's global-route stage made. Every session
ran at WC on 1 to 3 threads. Macro timing rests on the abstract,
typical-only views, so the slacks are estimates.

Why the check disagreed with the flow
=====================================

Three causes were found, each by timing the same database one way and
then the other.

* The check read the functional constraints, whose port budgets hang on
  the register nearest the mean clock arrival, found when the file is
  read. It read them before any parasitics were loaded, and the register
  chosen, ``u_pipe.c_end_thermometer[121]``, reaches 364.8 ps once
  extracted, against 303.0 ps for ``u_pipe.c_end_lap[10]``, the reference
  that the flow's constraints carry. Every input budget came about 60 ps
  late (``u_regen.u_grant_queue.store[1][19]``: +7.4 ps against +66.3 ps
  extracted).
* The check estimated with a table fitted again to the run, not with
  ``flow/layer_rc.tcl``.
* OpenRCX takes via resistance from the technology in the database, and
  ``set_layer_rc -via`` in every flow stage writes the table's values
  there. ``5_2_route.odb`` holds 20.3 ohm for V1 against the kit's 17.2,
  so the ECO's extraction and the check's were more resistive than
  sign-off's, which sets the kit's values first. The fit also read those
  vias back and scaled them again: the check's table had grown V1 to 24.3
  ohm.

.. list-table::
   :header-rows: 1

   * - session on signoff-8's databases
     - constraints
     - via resistance
     - worst setup slack (ps)
   * - old check, estimate with its own table
     - functional, read before parasitics
     - its table's
     - -28.1
   * - estimate with the old check's table
     - ``5_1_grt.sdc``
     - its table's
     - +39.1
   * - estimate with ``flow/layer_rc.tcl`` (route-2)
     - ``5_1_grt.sdc``
     - route-2's
     - +35.1, as the repair
   * - old check, extraction
     - functional, read before parasitics
     - route-2's, from the database
     - +7.4
   * - extraction as the ECO pick session
     - ``5_1_grt.sdc``
     - route-2's, from the database
     - +29.9, as the ECO
   * - extraction, new check
     - ``5_1_grt.sdc``
     - the kit's
     - +33.4
   * - extraction, functional read after the parasitics
     - functional
     - the kit's
     - +33.4, as sign-off

The last three rows share their worst endpoint,
``u_pipe.x_state[183]`` from ``u_pipe.c_state[62]``, the path that
sign-off reports at +33.4 ps. The extracted figure of the new check
therefore agrees with sign-off, and lies 3.5 ps above the ECO's, which
extracts with the table's via resistance. The check times 18,737
endpoints, exactly the functional mode's count in sign-off. Sign-off's
45,812 adds the 27,075 endpoints of its shift mode.

The change
==========

``scripts/rc_table.py`` now has two commands. ``fit`` (``make layer-rc``)
extracts ``5_2_route.odb`` with the kit's via resistance, fits and writes
the table, and names the run and commit in its header instead of a
machine path. ``check`` (``make layer-rc-check``) estimates
``5_1_grt.odb`` with the committed table and ``5_1_grt.sdc``, extracts
``5_2_route.odb`` with the same constraints and the kit's via resistance,
and fails when the cells or the timed endpoints of the two sides differ.
The fit ran in about 4 minutes and the check in about 5, on 3 threads.

The table fitted to signoff-8
=============================

Values in the flow's table, scaled to global-route lengths (C by 0.9640
for route-2 and 0.9451 now, R by 1.1595 and 1.1453), in fF/um, ohm/um and
ohm a via. M1 and V6 to V8 carry too little wire and keep the kit's values
times the scale.

.. list-table::
   :header-rows: 1

   * - layer
     - C, route-2
     - C, signoff-8
     - R, route-2
     - R, signoff-8
   * - M2
     - 0.1864
     - 0.1872 (+0.5%)
     - 34.44
     - 34.02 (-1.2%)
   * - M3
     - 0.1543
     - 0.1414 (-8.3%)
     - 36.27
     - 35.83 (-1.2%)
   * - M4
     - 0.2162
     - 0.2094 (-3.2%)
     - 20.90
     - 20.64 (-1.2%)
   * - M5
     - 0.1565
     - 0.1496 (-4.4%)
     - 22.01
     - 21.75 (-1.2%)
   * - M6
     - 0.2035
     - 0.1906 (-6.3%)
     - 13.77
     - 13.60 (-1.3%)
   * - M7
     - 0.1436
     - 0.1483 (+3.3%)
     - 14.51
     - 14.34 (-1.2%)
   * - V1, V2, V3
     -
     -
     - 20.31, 20.60, 20.54
     - 20.08, 20.34, 20.30
   * - V4, V5
     -
     -
     - 14.16, 14.27
     - 14.02, 14.08
   * - placement average, signal
     - 0.1910
     - 0.1830
     - 21.98
     - 22.91
   * - placement average, clock
     - 0.1673
     - 0.1523
     - 47.15
     - 46.44

The fit reproduces total C within 0.15% and total R within 0.06%. With
the kit's vias in the extraction the fitted V1 to V3 come to 17.5 to 17.8
ohm before the scale, against 20.7 to 21.2 in the old check.

The check on signoff-8, both tables
===================================

::

    rc_table: 68697 cells, the same in both databases
    rc_table: wire capacitance 190.840 pF estimated (70819 nets), 189.771 pF extracted (70819 nets), +0.56%, limit 5%, pass
    rc_table: worst setup slack 44.5 ps estimated, 33.4 ps extracted, +11.1 ps, limit 30 ps, pass
    rc_table: 18737 endpoints in both runs, 0 meet the 35 ps global-route margin and fail after extraction
    rc_table: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 table
     - signoff-8 table
   * - wire capacitance against extraction
     - +4.67%
     - +0.56%
   * - worst setup slack, estimated and extracted
     - +35.1, +33.4 (+1.7)
     - +44.5, +33.4 (+11.1)
   * - 100 worst by estimate, estimate less extraction, mean (range)
     - -37.6 (-63.2 to -22.3)
     - -31.3 (-50.4 to +9.1)
   * - 100 worst by extraction, the same
     - -17.9 (-57.5 to +36.5)
     - -5.5 (-47.9 to +52.6)
   * - loop endpoints among the 100 worst extracted (``x_state``, ``x_base_thermometer``)
     - 26, +4.0 to +36.5
     - 30, +9.1 to +52.6
   * - endpoints estimated more than 35 ps above extraction, of all 18,737
     - 79 (at most 59.7)
     - 204 (at most 68.2)
   * - endpoints at 35 ps or more estimated and below 0 extracted
     - 0
     - 0

Both tables pass. The +44.5 ps is the estimate of signoff-8's
``5_1_grt.odb`` as it stands, after a repair made with the route-2 table.
A run with the new table would repair on it and leave other cells, so the
flow's figure at global routing is not known until a full run uses it.

The remaining difference
========================

The worst endpoints split into two groups that the worst-slack figure
mixes. The output and intake queues in the west region
(``u_regen.u_grant_queue``, ``u_rtx_queue``, ``u_cpl_queue``,
``u_intake.send_slot_data``) are 14 to 50 ps pessimistic in the estimate.
The context loop's endpoints are optimistic, and
``u_pipe.x_state[183]``, the worst after extraction, stands at +83.4 ps in
the estimate.

The estimate gives the clock nets 28.6% more capacitance than extraction
(4.80 against 3.73 pF over 1,358 nets), while the signal nets agree
(186.04 pF on both sides), because the fit leaves clock nets out and
``set_layer_rc`` holds one value a layer for every net. The tree's nets
carry most of it, for example ``clock_branch_2_net`` 68.2 against 50.9 fF
and ``clock_trunk_split_net`` 45.6 against 36.2 fF. Clock arrivals come
28 to 57 ps later in the estimate, and more on the long west branches than
on the band. On ``u_intake.send_slot_wait[1]`` the launch arrives 56.7 ps
later and the capture 43.3 ps later, so the path is 28 ps pessimistic.

On ``u_pipe.x_state[183]`` the capture clock is 36.0 ps later in the
estimate and the launch 28.2 ps later, which gives 7.8 ps of optimism, and
the data path is 39.5 ps faster. About 20 ps of it lies on one net,
``place18396`` (BUFx3) to ``_065839_``, 22.7 fF estimated against 29.8 fF
extracted. That is the loop's optimism that rcfit-2 traced to vias along
the route on nets of several sinks. The new table's lower C on M3, M5 and
M6 makes it 15 ps larger than with the route-2 table, whose total C was
4.67% high.

Neither cause is corrected in the table. A clock-net term has no place in
``set_layer_rc``, and the worst slack stays within 30 ps. The optimism
is the larger risk, because on 204 endpoints it exceeds the 35 ps margin
(the loop's up to 55.7 ps, ``u_pipe.c_first_thermometer[112]`` 68.2 ps):
a path that a run's repair leaves at 35 ps could end below zero after
extraction. In signoff-8 those endpoints stand at 81.7 ps or more in the
estimate, so none does.

Not checked
===========

No full run has used the new table, and the global-route repair on it was
not run. BC, hold and the shift mode were not compared. The ECO's
extraction (``flow/eco_pick.tcl``) and the final report's
``6_final.spef`` still take the table's via resistance from the database,
so they stay about 3.5 ps below sign-off on the worst path. The clock-net
excess was not split into length, layers and fanout.

Addendum: the release keeps route-2's table
============================================

The first full run with the new table, at commit 335dc31, placed the block
at +7.3 ps against the 120 ps placement margin, because the global placer
diverged with the new table and the RTL of 802ec44 together
(runs/place-7.rst). The release therefore goes back to route-2's values in
``flow/layer_rc.tcl``, with a header that names its source without a
machine path, and the reworked check judges that table. On signoff-8's
databases the check gives it +35.1 ps estimated against +33.4 ps extracted,
1.7 ps apart, and 4.67% more wire capacitance than extraction.
