=================================================
rcfit-1: a via scale for each cut layer, offline
=================================================

The layer RC table scales every layer's fitted value by one factor for C
and one for R, so that global-route lengths give the extracted totals. Run
signoff-3 left four endpoints, ``u_pipe.c_base_thermometer[16,17,44,80]``,
that meet the 35 ps global-route margin and miss after extraction, and
slew-1 traced them to nets whose detailed routes carry about 2.5 times the
global route's vias. This study fitted two other tables from signoff-3's
databases (``5_1_grt.odb`` against ``5_2_route.odb``, WC, functional
constraints) with a copy of ``scripts/rc_table.py`` outside the repository,
and ran the same comparison as ``make layer-rc-check`` with each. Its
extraction was byte-identical to the check's own. 4 threads, about 3.5
minutes a table.

* cut: each via layer's R scaled by its routed over global-route via count,
  the wire layers' R by one factor for what remains of the extracted R, C
  as before.
* layer: as cut, and each wire layer's C and R scaled by its own routed over
  global-route length.

.. list-table::
   :header-rows: 1

   * - 
     - one factor (the flow's form)
     - cut
     - layer
   * - R factors
     - 1.1667 everywhere
     - wires 0.928, V1 0.966, V2 2.468, V3 3.927, V4 2.266, V5 1.710,
       V6 2.769
     - wires 0.999 times each layer's length ratio, vias as cut
   * - total wire C against extraction
     - +0.47%
     - +0.47%
     - +0.30%
   * - worst setup slack, estimate and extracted
     - -24.4, -9.9 (14.5 apart)
     - -30.1, -9.9 (20.1 apart)
     - -15.0, -9.9 (5.1 apart)
   * - ``c_base_thermometer[17]``, estimate and extracted
     - +42.0, -9.9
     - +42.0, -9.9
     - +47.4, -9.9
   * - endpoints at 35 ps or more at global route and below 0 extracted
     - 4
     - 4
     - 4
   * - worst 100 endpoints by extracted slack, mean and worst optimism
     - +9.7, +86.2 ps
     - +9.0, +87.2 ps
     - +17.3, +108.8 ps

Neither table removes the four endpoints. On the nets of slew-1 the
extracted total R lies close to the estimate (net15250: 5,721 against 5,262
ohm), but the resistance from the driver to the sinks does not (1,329
against 766 ohm on average), because the extra vias are pin-access stacks at
the sinks, and a value per layer spreads them over the whole net. The cut
table raises V3 to 4.8 times the kit's value, makes nets under 5 um 24%
pessimistic in R, and would hand a later block ratios of this block's pin
access. The layer table looks better on the worst slack only by cutting M2
to 0.686 of its fit, which makes the endpoints at risk more optimistic
(``u_pipe.c_state[140]`` from 34 to 94 ps). Neither is taken. A correction
needs a term per net, by its loads, or a margin for nets of many loads at
global routing, which a layer table cannot express; neither was tried. The
wire delays quoted per net are an Elmore sum on the SPEF with 0.6 fF a sink,
not STA delays.
