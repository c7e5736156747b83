======================================================
tree-loss-1: setup lost between placement and the tree
======================================================

The flow of commit ec7a467 (placement of grt-1, 8 threads) ended placement at
+135.3 ps of worst setup slack at SS and the tree stage at -51.3 ps before its
repair, a loss of about 130 ps against the 50 ps that the stage margins allow
(30 ps of skew between a path's registers, 10 ps of clock derate, 10 ps of
hold cells). This record traces the loss on the same paths at both stages.

``3_place.odb`` and ``4_1_cts_unrepaired.odb`` were read in OpenROAD with the
SS libraries of the platform copy through ``scripts/corner_libraries.tcl``,
``flow/layer_rc.tcl`` and ``estimate_parasitics -placement``, then the flow
constraints, with ``::clock_tree_built`` set for the tree. The 200 worst setup
endpoints of the tree were reported with ``report_checks -format
full_clock_expanded`` from the same startpoint at both stages, and once more
with the clock derate set to 1.0, so that the clock part of each slack splits
into skew and derate. Clock gate clones do not exist at placement, so their
paths were timed to the original gate there. Every process ran on 4 threads
with the WC corner only. Macro timing rests on the abstract, typical-only
views, so all figures are estimates.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - database
     - tree stage log
     - reloaded here
   * - ``3_place.odb``, ideal clocks
     - +135.3 ps
     - +124.5 ps
   * - ``4_1_cts_unrepaired.odb``, propagated clocks
     - -51.3 ps
     - -77.2 ps

The port budgets are taken against a register clock pin picked when the
constraints are read. The tree stage picked
``u_timer.g_arm_row[12].armed[8]`` before node balancing, the reload picked
``u_timer.g_arm_row[52].armed[2]`` (469.3 ps without derate), so the worst
port paths differ between the two. The gap at placement was not traced.

Where the time went
===================

Change of slack from placement to the tree, by endpoint group, with its sign
on the slack: mean, and worst in brackets. Skew is the launch arrival less the
capture arrival without derate. Derate is the 5% clock derate less the
reconvergence pessimism removed. Clock-to-Q changes with the clock slew at
the register, which is zero with ideal clocks.

.. list-table::
   :header-rows: 1

   * - endpoints
     - paths
     - worst slack, tree
     - change
     - skew
     - clock derate
     - clock-to-Q
     - data path
     - setup time
     - ports and gates
   * - clock gate ``ENA`` (``u_ack_port_gate``, ``u_issue_gate``)
     - 9
     - -77.2
     - -416.6 (-432.9)
     - 0
     - -33.5 (-43.5)
     - -1.8 (-5.4)
     - -235.0 (-263.4)
     - -12.4 (-19.2)
     - -72.4 (-123.4)
   * - ``u_intake.u_ack_queue.*``
     - 65
     - +30.4
     - -123.2 (-162.5)
     - -106.5 (-146.2)
     - -13.5 (-14.8)
     - -5.4
     - -1.4 (-2.4)
     - +3.6
     - 0
   * - ``u_pipe.x_*``
     - 41
     - +30.6
     - -142.5 (-159.2)
     - -119.9 (-133.2)
     - -20.2 (-20.9)
     - -3.9 (-5.6)
     - -2.8 (-14.2)
     - +4.3
     - 0
   * - ``u_regen.u_grant_queue.*`` (from ``grant_ready``)
     - 21
     - +67.8
     - -75.1 (-97.1)
     - 0
     - -45.3 (-45.7)
     - 0
     - -0.2 (-0.9)
     - +3.1
     - -32.7 (-55.1)
   * - ``u_pipe.c_*``
     - 11
     - +72.9
     - -56.9 (-84.6)
     - -42.7 (-69.0)
     - -9.1 (-9.6)
     - -6.5
     - -2.0 (-5.0)
     - +3.6
     - 0
   * - ``u_intake.send_slot_*``
     - 37
     - +80.8
     - -132.1 (-149.1)
     - -112.1 (-124.2)
     - -15.8 (-21.6)
     - -5.4
     - -2.0 (-2.9)
     - +3.3
     - 0
   * - other ``u_intake.*`` queues and credits
     - 11
     - +85.3
     - -164.0 (-167.0)
     - -146.1 (-146.5)
     - -11.5 (-11.6)
     - -5.4
     - -1.6 (-3.6)
     - +0.7
     - 0
   * - ``u_regen.u_cpl_queue.*`` (from ``cpl_ready``)
     - 5
     - +93.4
     - -87.8 (-88.8)
     - 0
     - -44.7
     - 0
     - -1.8 (-2.1)
     - +3.3
     - -44.6 (-45.0)
   * - all 200
     - 200
     - -77.2
     - -134.7 (-432.9)
     - -93.1 (-188.2)
     - -20.0 (-45.7)
     - -4.3 (-6.5)
     - -12.2 (-263.4)
     - +2.7
     - -7.8 (-123.4)

The parts add up to the change on every path. Clock uncertainty is 36 ps at
both stages, so it contributes nothing. No macro pin and no output port is
among the 200. Of the 200 paths, 123 take other through-pins at placement,
but the data path changed by 14.2 ps at most outside the gate enables. Of
the 690 instances on the paths found at both stages, one was resized and
none but the original gate ``u_intake.u_ack_port_gate.u_icg`` (179 um, placed
by the gate split) moved more than 0.6 um.

Two launch registers carry most of the loss. 116 of the 200 paths start at
``u_intake.send_slot_data[0][9]`` (538.2 ps without derate) and 41 at
``u_pipe.bypass_select[*].from_loop`` (531.7 ps for ``[10]``), against
capture arrivals of 392 to 448 ps. The mean register arrival at the tree
stage was 391.9 ps (FLW-0757, late). The bypass registers are not in
``CLOCK_LOOP_REGISTERS``. They hang on clones of the C gate under
``clock_tap_23`` on ``clock_branch_1``, while the X registers hang on the
loop's taps on ``clock_branch_0``, so the two share only the split buffer and
the reconvergence credit is 27.0 ps. ``send_slot_data[0][9]`` hangs on
``clock_group_west_44`` under ``clock_tap_5``, 39.1 ps of wire from its tap
at 125 ps of slew, then a BUFx4 of 52.2 ps and two leaf levels. Node
balancing only delays early nodes, so this late node stayed late.

The gate enable paths run from ``ack_valid`` to the eight clones of
``u_intake.u_ack_port_gate``. At placement the port drove one gate over 153
ps of data path. At the tree it crosses a chain of five buffers that exist only in the
tree's database (``load_slew21136``, ``wire21132`` to ``wire21135``) to the
clones, about 400 ps, and the gate's clock input arrives 120 ps before the
port's reference pin.

The loop's worst path at the tree, then at placement::

    4   29.67   34.86   62.58  344.29 ^ clock_branch_1/Y
    9   33.79   31.31   45.07  412.85 ^ clock_tap_23/Y
    1    3.59   59.31   55.68  499.22 ^ u_pipe.u_c_gate.u_icg_clone57/GCLK
                16.53    1.71  558.33 ^ u_pipe.bypass_select[10].from_loop$_DFF_P_/CLK
    8    7.74  104.04  103.88  662.21 ^ u_pipe.bypass_select[10].from_loop$_DFF_P_/QN
                27.52    0.26 1509.98 ^ u_pipe.x_state[174]$_DFF_P_/D
    4   36.48   31.67   34.73 1425.70 ^ clock_branch_0/Y
   10   22.34   26.10   41.22 1488.73 ^ clock_tap_3/Y
    1    3.28   53.54   39.70 1531.94 ^ u_pipe.u_x_gate.u_icg_clone27/GCLK
                14.38    1.13 1583.48 ^ u_pipe.x_state[174]$_DFF_P_/CLK
                       -36.00 1547.48   clock uncertainty
                        26.96 1574.44   clock reconvergence pessimism
                       -27.77 1546.66   library setup time
                                36.69   slack (MET)

                 0.00    0.00    0.00 ^ u_pipe.bypass_select[10].from_loop$_DFF_P_/CLK
    8    7.96  106.49  100.15  100.15 ^ u_pipe.bypass_select[10].from_loop$_DFF_P_/QN
                27.53    0.26  944.29 ^ u_pipe.x_state[174]$_DFF_P_/D
                       -36.00 1168.80   clock uncertainty
                       -31.55 1137.25   library setup time
                               192.96   slack (MET)

A port path at the tree, where the launch side is the reference pin and no
reconvergence credit is given::

   18   47.93   46.39   58.41  382.46 ^ clock_tap_9/Y (BUFx24_ASAP7_75t_L)
                12.84    0.32  492.78 ^ u_timer.g_arm_row[52].armed[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                       480.00  972.78 v input external delay
                27.97    0.03 1476.65 ^ u_regen.u_grant_queue.store[4][51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   18   37.40   40.64   47.97 1534.72 ^ clock_tap_8/Y (BUFx24_ASAP7_75t_L)
                10.71    0.18 1621.65 ^ u_regen.u_grant_queue.store[4][51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       -36.00 1585.65   clock uncertainty
                         0.00 1585.65   clock reconvergence pessimism
                       -28.81 1556.84   library setup time
                                80.19   slack (MET)

Fixes and their figures
=======================

The gains below are estimates on the same 200 paths. They assume that a fixed
path meets the plan's 30 ps of skew and 10 ps of derate, and no fix was run.

.. list-table::
   :header-rows: 1

   * - fix at the cause
     - paths
     - mean gain
     - worst of the 200 after
   * - ``u_pipe.bypass_select*`` added to ``CLOCK_LOOP_REGISTERS``
     - 41
     - +100.0 ps
     - +30.4 ps outside the gate enables
   * - late nodes pulled to the mean (``clock_group_west_44``)
     - 116
     - +88.3 ps
     - +30.6 ps outside the gate enables
   * - both
     - 157
     - +91.3 ps
     - +67.8 ps (``grant_ready``), -77.2 ps with the gate enables
   * - ``ack_valid`` gate enable registered or its gate not cloned
     - 9
     - up to +416 ps
     - not estimated

Clock uncertainty is unchanged by the tree, so a pre-tree skew term in the 36
ps would be counted twice after it, but this run does not show how the 36 ps
is made up. The port paths keep 45 ps of derate with no reconvergence credit
and 25 to 55 ps of reference pin after their capture.

Not checked
===========

The two stage figures were not reconciled with the tree stage's own
session, whose reference pin was picked before node balancing. Only the 200
worst endpoints of the tree were traced, so other endpoints may lose more
after a fix. The database after repair, the BC corner, and hold were not examined. Which step inserted the
buffers ahead of the gate clones was not traced.

Fix taken
=========

``u_pipe.bypass_select*`` joins ``CLOCK_LOOP_REGISTERS`` (commit after this
record), so that the bypass selects hang on the loop's taps with
``x_state``. It was not tried in a tree trial before the full run of the
release. Pulling late nodes earlier and the ``ack_valid`` gate enable are not
changed.
