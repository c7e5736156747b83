=====================================================
slew-1: slew misses and layer-RC endpoints of signoff-3
=====================================================

This record traces the max-slew misses and the four endpoints of the
layer-RC check of run signoff-3 (commit 9bf4f4f) on that run's databases,
and tries one fix at placement. The trace read ``3_place.odb`` to
``6_final.odb`` and ``6_final.spef`` with OpenSTA and the SS and FF
libraries, and the sign-off reports ``timing/func/{SS,FF}/max_slew.rpt``.

Slew
====

All 84 pins over the 320 ps limit at FF, and so the 22 at SS and 23 at TT,
are loads of three nets, each driven by a buffer that placement's design
repair inserted (``3_4_place_resized``). None of the three drivers was
resized or moved after placement, the hold repair put no cell on them, and
the ECO's four swaps were elsewhere.

.. list-table::
   :header-rows: 1

   * - net, driver
     - loads
     - routed wire
     - placement estimate, SS (ps)
     - global-route estimate, SS (ps)
     - sign-off SS / FF (ps)
   * - net14831, BUFx10 SLVT
     - 57
     - 123 um, M2 42, M3 63, M4 16; 262 vias
     - 147.9
     - 271.8
     - 330.9 / 354.0
   * - net15210, BUFx10 LVT
     - 37
     - 125 um, M2 45, M3 63, M4 16; 211 vias
     - 164.7
     - 274.4
     - 332.5 / 347.6
   * - net15432, BUFx24 SLVT
     - 95
     - 126 um, M2 48, M3 63, M4 14; 380 vias
     - 107.8
     - 172.4
     - pass / 341.6

The drivers' own output slew is 30 to 72 ps at SS. The rest is wire: the
extracted resistors of these nets sum to 8.0 to 11.6 kohm, about 60% of it
in vias, four or so a load, which the placement estimate does not have. At a
30 ps slew margin, design repair acts above 224 ps of estimate, and the
placement estimate of these nets was 108 to 165 ps. Run signoff-3 skipped
the repair at global routing, whose estimate would have caught the first two
nets (about 272 ps) but not the third.

FF has more misses than SS because the limit is the libraries' pin
``max_transition`` of 320 ps at every corner, the wire is the same, and the
load pins are heavier at FF (AND2x2 pin A 0.447 fF at SS, 0.566 fF at FF).
On a wire-dominated net the faster driver does not make up for it.

Layer RC
========

The worst of the four endpoints, ``u_pipe.c_base_thermometer[17]``, has
+42.0 ps on the global-route database with the check's own fitted table and
-9.9 ps on the routed database before the ECO. The data path is 53.2 ps
slower after extraction, and three nets carry about 50 ps of it.

.. list-table::
   :header-rows: 1

   * - net, driver
     - loads
     - global route
     - routed
     - delay change
   * - net15250, placement buffer BUFx6f
     - 29
     - 86.0 um, 61 vias, 32.6 fF
     - 85.1 um, 152 vias, 34.5 fF
     - +17.6 ps wire, +10.1 ps in the OR4 behind it (slew 78 to 118 ps)
   * - _011771_, AND2x6
     - 14
     - 136.9 um, 34 vias, 34.6 fF
     - 136.9 um, 97 vias, 37.1 fF
     - +11.2 ps wire, +3.7 ps in the next cell
   * - net15029, BUFx5
     - 5
     - 122.2 um, 23 vias, 26.2 fF
     - 121.8 um, 39 vias, 29.0 fF
     - +7.9 ps wire

The lengths and layers hardly change between global and detailed routing.
The via count does: global routing counts only its own layer changes, not
the pin-access stacks, so nets with many loads end up with about 2.5 times
its vias, and their capacitance is 6 to 11% above the estimate, although the
total agrees to +0.47%. One scale for resistance and one for capacitance
over the whole design cannot follow that. The ECO had already swapped three
cells of this path, and the endpoint passes at sign-off.

Trial: a fanout limit at placement
==================================

``set_max_fanout 64`` was added to the flow constraints of a copy of
grt-1's global placement (commit 248723b flow, 4 threads), and placement's
repair and detailed placement were run again::

    [INFO RSZ-0035] Found 33 fanout violations.
    [INFO RSZ-0038] Inserted 113 buffers in 49 nets.
    worst slack max 120.7

.. list-table::
   :header-rows: 1

   * - placement
     - buffers from design repair
     - SLVT cone cells
     - setup after placement (ps)
   * - grt-1
     - 47 in 16 nets
     - 8,868
     - +135.3
   * - fanout limit 64
     - 113 in 49 nets
     - 9,131
     - +120.7

The limit cost 14.6 ps at placement and would split only the net of 95
loads; a limit of 24 would touch 687 nets. It is not in the flow. The flow
now repairs on global-route parasitics again (3f73bb4), which on signoff-3's
estimates covers the SS and TT misses. Not tried: a via term per load in
the layer RC fit, and repair on extracted parasitics with new buffers in the
ECO stage, which the ECO's swap-only rule leaves out today.
