===========================================
rcfit-2: a via stack for each sink, offline
===========================================

In run signoff-5 the layer-RC check put the worst setup slack at 39.6 ps on
the global-route estimate and 9.0 ps after extraction, 30.7 ps apart
against the specification's 30 ps. rcfit-1 had found that detailed routing
carries about 2.5 times the global route's vias, and that a value per cut
layer cannot follow them. This study counted those vias net by net on
signoff-5's databases (commit f10bbdb, ``5_1_grt.odb`` against
``5_2_route.odb``), turned them into a resistance for each sink, added it
to the flow's own global-route estimate and timed the result as the check
does, at WC with the functional constraints. Signoff-3's databases (commit
9bf4f4f) served as a second design state. The scripts ran outside the
repository on 1 to 3 threads. Macro timing rests on the abstract,
typical-only views, so slack figures are estimates.

Two tables appear below. The flow's table is ``flow/layer_rc.tcl`` (fitted
to route-2), which placement, the tree and the global-route repair used in
both runs. The check's table is the one that ``make layer-rc-check`` fits
again to the run's own extraction before it estimates, so the figures in
the run records judge an estimate that the flow's repair never saw.

Where the vias are
==================

Global routing counts one V1 at each pin and its own layer changes.
Detailed routing adds 2.36 vias a sink over all signal nets of signoff-5
(V2 1.70, V3 0.55, V4 0.10), and 2.31 in signoff-3, at every fanout.

.. list-table::
   :header-rows: 1

   * - sinks of the net
     - 1
     - 2
     - 3 to 4
     - 5 to 8
     - 9 to 16
     - 17 to 32
     - 33 or more
   * - nets
     - 44,357
     - 9,109
     - 8,542
     - 3,207
     - 1,256
     - 675
     - 443
   * - routed against global-route vias
     - 1.49
     - 1.81
     - 2.05
     - 2.28
     - 2.42
     - 2.06
     - 1.85
   * - extra vias a sink
     - 1.80
     - 2.24
     - 2.63
     - 3.25
     - 3.46
     - 2.35
     - 1.71
   * - share of routed vias within 0.3 um of a sink pin
     - 32%
     - 44%
     - 47%
     - 45%
     - 47%
     - 61%
     - 72%
   * - driver-to-sink resistance, extracted over estimated
     - 0.95
     - 1.06
     - 1.12
     - 1.18
     - 1.25
     - 1.30
     - 1.37

The resistor into each sink pin is about 30 ohm in both the estimate and
the extraction, so the extra resistance does not sit in series with the
sink alone. It grows with the length of the path, because a route dips to
each pin that it passes and climbs again. A term in series at the sink pin
therefore changes nothing (table below). The term was placed instead on
the edge above the node that each sink hangs from, towards the driver, so
that every path through that node carries it. Its value is the extra vias
of the routed database, cut by cut, at the via resistances of the flow's
table, spread over the sinks: 47.6 ohm a sink in signoff-5 and 46.6 ohm in
signoff-3. A capacitance for the stack was fitted as well and came out
negative, since on nets of 17 or more sinks the estimate already holds more
capacitance than extraction (17.2 against 14.3 fF a net at 33 or more), so
the term has none.

The term is added to the SPEF that ``estimate_parasitics -global_routing
-spef_file`` writes, and the file is read back with ``read_spef``. The
writer leaves out the ground capacitance of pin nodes (half of each pin's
wire to its gcell), although the net's total counts it, so the file read
back as written timed signoff-5 at 50.1 ps against 38.9 ps in memory. The
script that adds the term puts that capacitance back on the pins in
proportion to their pin resistors, after which every endpoint agrees with
the in-memory estimate within 0.15 ps.

Before and after
================

Same method as the check: worst setup slack of the estimate against the
extraction of ``5_2_route.odb``, the 100 endpoints worst after extraction,
endpoints at 35 ps or more estimated and below zero extracted, and total
wire capacitance from the SPEF totals.

.. list-table::
   :header-rows: 1

   * - estimate
     - worst slack, estimated and extracted (ps)
     - worst 100, mean and worst optimism (ps)
     - meet 35 ps, fail extracted
     - wire C against extraction
   * - signoff-5, check's table (its own files)
     - 39.6, 9.0 (+30.7)
     - +36.5, +64.2
     - 0
     - +0.58%
   * - signoff-5, flow's table
     - 38.9, 9.0 (+29.9)
     - +34.5, +62.7
     - 0
     - +3.59%
   * - signoff-5, flow's table, 47.6 ohm in series at each sink
     - 38.3, 9.0 (+29.3)
     - +33.7, +62.0
     - 0
     - +3.59%
   * - signoff-5, flow's table, 47.6 ohm above each sink
     - 10.6, 9.0 (+1.6)
     - +18.6, +53.3
     - 0
     - +3.59%
   * - signoff-3, check's table (its own files)
     - -24.4, -9.9 (-14.5)
     - +9.7, +86.2
     - 4
     - +0.47%
   * - signoff-3, flow's table
     - -26.3, -9.9 (-16.4)
     - +5.0, +81.2
     - 4
     - +3.41%
   * - signoff-3, flow's table, 46.6 ohm above each sink
     - -32.9, -9.9 (-23.0)
     - -3.3, +60.4
     - 1
     - +3.41%

With the term, the worst slacks of signoff-5 lie 1.6 ps apart and those of
signoff-3 23.0 ps apart, both within 30 ps, and three of signoff-3's four
endpoints at risk leave the list. ``u_pipe.c_base_thermometer[16]`` stays
(37.8 ps estimated, -0.4 ps extracted). The agreement on the worst slack
comes mostly from the estimate's own worst paths. The term slows
``c_next_thermometer[44]`` by 38.4 ps, to 10.6 ps against 9.8 ps extracted,
and ``c_state[142]`` by 18.5 ps, to 20.4 ps against 29.9 ps. The thermometer
cone that is worst after extraction moves little: in signoff-5
``c_base_thermometer[17]`` goes from 58.7 to 56.3 ps against 9.0 ps
extracted. Its path is 52.5 ps slower after extraction, mostly on four nets
of 5 to 29 sinks and 47 to 138 um, on which the routed vias lie along the
route rather than at the pins. ``_011771_`` (AND2x6, 14 sinks, M4 75 um)
has 130 vias against 36 at global routing, 86 of them more than 0.3 um from
any pin, V3 45 against 8, and its mean driver-to-sink resistance is 1,766
ohm estimated, 1,882 with the term and 2,416 extracted.

The term also adds 7.6 Mohm to the 38.7 Mohm that the flow's table gives
the global routes, against 40.8 Mohm extracted, because the table's
resistance scale of 1.1595 already spreads the missing vias over the wire
length. The mean optimism over all endpoints goes from -6.6 to -9.9 ps. A
table with that scale taken out (1.0) and 41.1 ohm a sink was tried as
well: 42.6 against 9.0 ps in signoff-5 (+33.6), so the scale stays.

Repair on the term
==================

``repair_timing`` re-estimates from the global route every net that it
changes. By the estimator's source, a resized, swapped, buffered or removed
cell marks its nets, and they are rebuilt before the next timing update, so
those nets
lose the read-back term while the others keep it. The repair then sees its
own path meet the margin and stops. On a session of signoff-5's
``5_1_grt.odb`` (WC only, flow constraints, setup only, 3 threads)::

    repair_trial: round 1, estimate with term worst setup slack 10.573 ps
    [INFO RSZ-0059] Removed 2 buffers.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    repair_trial: round 1, as the repair left it worst setup slack 35.519 ps
    repair_trial: round 2, estimate with term worst setup slack 19.701 ps

The term therefore has to be written and read again after each repair,
and the repair run again until the estimate with the term meets the
margin. Five such rounds took 174 s and reached 28.2 ps (10.6, 19.7, 25.3,
28.1, 28.2), the last two with one VT swap each. They did not reach 35 ps.

The same loop then ran as a post-route hook in the global-route stage of a
copy of commit f10bbdb, from signoff-5's ``4_cts.odb``, both corners, 3
threads, with the stage's own repair skipped::

    [INFO FLW-0770] global-route repair round 1, worst setup slack -32.6 ps with sink stacks
    [INFO RSZ-0051] Resized 30 instances: 1 up, 0 up match, 0 down, 29 VT
    [INFO FLW-0770] global-route repair round 2, worst setup slack 27.2 ps with sink stacks
    [INFO FLW-0770] global-route repair round 3, worst setup slack 27.6 ps with sink stacks
    [INFO RSZ-0032] Inserted 197 hold buffers.
    worst slack max 27.8

.. list-table::
   :header-rows: 1

   * - global-route stage
     - signoff-5 (stock repair, 8 threads)
     - hook with the term (3 threads)
   * - design repair
     - 55 buffers in 41 nets
     - the same
   * - setup repair
     - 11 resized, 1 buffer removed
     - 32 resized, 3 buffers removed, in 3 rounds
   * - hold cells
     - 177
     - 197
   * - worst slack, flow constraints, with the term
     - 10.6 ps
     - 27.8 ps
   * - worst slack, check's method (functional), without and with the term
     - 38.9, 10.6 ps
     - 49.8, 41.7 ps
   * - repair time
     - 103 s
     - 464 s of hook, of which 116 s hold
   * - stage
     - 8.4 minutes
     - 17.9 minutes (pin access 304 s, global route 241 s)

Decision
========

The change is not in the flow or the check. The term closes the gap of the
worst slack by slowing the estimate's own worst paths, while
``c_base_thermometer[17]`` keeps 47 ps of optimism, because its extra vias
lie along the route rather than at the pins. It puts the total resistance
13% above extraction, the repair with it stopped below the 35 ps margin,
and the stage took twice as long. The check still judges an estimate with a
table fitted again to the run's own extraction, as the layer-RC requirement
asks, which is not the table the flow's repair used. That difference (0.8
ps on signoff-5) is a known weakness of the check.

Proposed change
===============

The change below was written and run outside the repository.
``scripts/sink_term.py`` adds the stacks to an estimate SPEF and puts the
pin capacitance back, and fails on a file cut inside a net or in other
units. The check estimates with the flow's table and the flow's stack
value (``SINK_STACK_RESISTANCE``) through the same script and ``read_spef``,
and reports the stack value that the run's own vias give. A post-route
hook repairs the global-route stage in rounds on the same estimate. The
check's half ran once on signoff-5's databases (229 s, 3 threads)::

    rc_table: detailed routing has 2.36 vias a sink more than global routing, 47.7 ohm a sink at the via values of layer_rc.tcl; the estimate adds 47.6 ohm a sink
    rc_table: wire capacitance 201.271 pF estimated (69172 nets), 194.292 pF extracted (69172 nets), +3.59%, limit 5%, pass
    rc_table: worst setup slack 10.6 ps estimated, 9.0 ps extracted, +1.6 ps, limit 30 ps, pass
    rc_table: 17999 endpoints in both runs, 0 meet the 35 ps global-route margin and fail after extraction
    rc_table: PASS

The check's test passed its five cases, three of them new: two sinks under
one node in a small SPEF of ``tests/cases/rc_table`` get 100 ohm above the
node and their pin capacitance back, and an estimate cut inside a net and a
stack of -5 ohm both fail. The hook was run once, as above. It printed its
rounds as FLW-0770, a number that the clock-gate split already uses, so the
proposed hook uses 775.

Not checked
===========

Detailed routing and extraction after a repair with the term, so the
extracted slack that the repair would leave is unknown. The 47 ps of
optimism that remains on ``c_base_thermometer[17]`` is not covered by the
term. A term by wire length on M2 to M4 for the vias along the route
was not tried. The gap between 27.8 ps under the flow constraints and 41.7
ps under the functional ones on the repaired database was not traced. The
term is added to clock nets as well, and the clock's own vias were not
compared. BC timing, hold after extraction and the stage's metrics (the
stage reports its slack before the hook runs) were not looked at.
