=====================================================
tree-loss-2: port paths behind hold cells at the tree
=====================================================

Run signoff-8 (commit 280744a) ended the tree stage at +42.2 ps of worst
setup slack at SS against the 70 ps stage margin. Runs signoff-5, cts-6 and
signoff-7 found the worst paths of that stage to start at input ports and to
pass hold cells, but none traced them on the current flow. This record
splits the loss of the 100 worst endpoints after the tree's repair, names
the hold check that placed each hold cell on them, and tries a fix of the
hold repair on signoff-8's placement.

``scripts/tree_loss.tcl`` ran in ORFS sessions (``make run``) with the
configuration of this branch, which has signoff-8's flow, and signoff-8's
platform copy, on its saved databases, one thread each. ``4_cts.odb`` was
read with the SDC that the stage wrote (reference register
``u_pipe.c_end_lap[10]``), which gives the stage's own +42.2 ps setup and
+13.5 ps hold. ``3_place.odb`` was read with ``3_place.sdc`` and ideal
clocks. ``4_1_cts_unrepaired.odb`` was read as the post-tree hook reads it,
with ``3_place.sdc`` and the flow constraints again with propagated clocks,
and timed once with those constraints and once with the hook's port margin.
Every session used placement parasitics, ``flow/layer_rc.tcl``, clock wires
at the M6 values, and the WC and BC corners. Macro timing rests on the
abstract, typical-only views, so all figures are estimates.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - database
     - stage log
     - reloaded here
   * - ``3_place.odb``, ideal clocks
     - +121.8 ps
     - +110.0 ps
   * - ``4_1_cts_unrepaired.odb``, setup and hold
     - +76.9 ps, -103.3 ps
     - +76.9 ps, -105.1 ps
   * - ``4_cts.odb``, setup and hold
     - +42.2 ps, +13.5 ps
     - +42.2 ps, +13.5 ps

The gap at placement was not traced. The losses below take both stages
from the reload, and the 100 paths have 184.6 to 245.0 ps at placement.

Where the time went
===================

Every one of the 100 endpoints is a queue register behind a ready input:
``rtx_ready`` (62), ``grant_ready`` (28) and ``cpl_ready`` (10). The loss is
the placement slack of the same startpoint and endpoint less the tree's.
Skew is the launch less the capture clock arrival with the clock derate set
to 1.0, and for a port the launch is the reference register's arrival. Clock
derate is the rest of the clock part, less the pessimism removed. Hold cells
count the cell delay of every hold cell on the path, and data path is what
remains, clock-to-output and setup time included. Means in ps at SS:

.. list-table::
   :header-rows: 1

   * - startpoint
     - paths
     - worst slack
     - loss
     - skew
     - clock derate
     - hold cells
     - data path
   * - ``rtx_ready``
     - 62
     - +42.1
     - 137.9
     - 5.8
     - 34.2
     - 106.4
     - -8.6
   * - ``grant_ready``
     - 28
     - +42.5
     - 165.5
     - 21.0
     - 33.5
     - 104.8
     - +6.2
   * - ``cpl_ready``
     - 10
     - +44.5
     - 173.8
     - 28.7
     - 33.1
     - 107.5
     - +4.6
   * - all
     - 100
     - +42.1
     - 149.2
     - 12.3
     - 33.9
     - 106.1
     - -3.1

The worst lines of the breakdown (slacks and parts in ps)::

    id endpoint                                   start        place  tree   loss  skew derate  hold  data
     1 u_regen.u_rtx_queue.head_data[19]/D        rtx_ready    203.2  42.1  161.1  27.9  33.1  106.4  -6.4
     2 u_regen.u_grant_queue.store[1][3]/D        grant_ready  208.5  42.5  166.0  23.4  33.3  104.8   4.5
     3 u_regen.u_rtx_queue.head_data[20]/D        rtx_ready    203.6  42.5  161.0  27.9  33.1  106.4  -6.4
     4 u_regen.u_cpl_queue.head_data[10]/D        cpl_ready    218.9  44.5  174.4  28.8  33.1  107.5   5.1
     5 u_regen.u_grant_queue.store[1][28]/D      grant_ready  213.2  47.1  166.1  23.4  33.3  104.8   4.6

Each path passes exactly one hold cell, an HB4xp67 on the port's own net
ahead of its input buffer (``hold20769`` before ``input910`` on
``rtx_ready``, ``hold20106`` on ``grant_ready``, ``hold20397`` on
``cpl_ready``), 104.8 to 107.5 ps at SS. The port's only load is its input
buffer, so the cell delays every path from the port. Lines of the worst
path at the tree::

     0.178  362.377 ^ u_pipe.c_end_lap[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   540.000  902.377 v input external delay
     4.328  906.705 v rtx_ready (in)
   106.401 1013.106 v hold20769/Y (HB4xp67_ASAP7_75t_R)
    53.371 1066.519 v input910/Y (BUFx2_ASAP7_75t_L)
     0.043 1401.988 ^ u_regen.u_rtx_queue.head_data[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.199 1506.158 ^ u_regen.u_rtx_queue.head_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             42.154   slack (MET)

The rest of the loss is the clock. The capture registers hang on the west
taps and come 4.5 to 29.0 ps before the reference register, and a port path
gets no reconvergence credit, so the whole 5% derate on both clock paths,
about 34 ps, stays on it.

The hold checks behind the cells
================================

The setup paths' own hold needed none of the cells: from each port to its
queue registers the hold slack at BC before the repair was +75.6 to
+134.5 ps with the flow constraints and +48.9 ps or more with the port
margin, against the repair's 20 ps. Each cell was placed for a short path
from the same port through its input buffer and one AND gate into a popped
register of the regeneration unit, whose clock comes 34 to 42 ps after the
reference register's. Hold slack at BC on ``4_1_cts_unrepaired.odb``:

.. list-table::
   :header-rows: 1

   * - port
     - short path to
     - capture lateness
     - at the mean arrival
     - flow constraints
     - with ``PORT_HOLD_MARGIN``
     - cell delay at BC
   * - ``rtx_ready``
     - ``u_regen.rtx_popped``
     - 34.3
     - +48.0
     - +13.7
     - -13.0
     - 42.1
   * - ``grant_ready``
     - ``u_regen.grant_popped``
     - 42.1
     - +27.4
     - -14.7
     - -41.4
     - 34.5
   * - ``cpl_ready``
     - ``u_regen.cpl_popped``
     - 35.7
     - +25.6
     - -10.1
     - -36.8
     - 35.6

So of the four checks, the port's minimum input delay of 0 at the mean
arrival alone asks for no cell (all three short paths have 25 ps or more
against the 20 ps margin), the capture register's lateness against the mean
asks for 6.3 to 34.7 ps, and ``PORT_HOLD_MARGIN`` for 30 ps more. The cell
sits on the long paths because the long and the short path share the port's
net. The slack with the port margin was taken against the reference register
that the hook chooses again, 3.3 ps later than the one of the flow
constraints.

The resizer walks a failing hold path from its start and inserts cells at
the drivers whose hold-failing loads can take a cell's delay in their setup
slack, less the setup margin passed to ``repair_timing``, which the tree's
hold call left at 0. At the port the one load, the input buffer, had about
150 ps of setup slack, so the 105 ps cell went there.

Port hold margin
================

``PORT_HOLD_MARGIN`` was set from run signoff-1. For signoff-8, the hold
slack at BC of every endpoint reached from a held input port (987, without
``scan_en``) was taken on ``4_cts.odb`` as above and on ``6_final.odb`` with
``6_final.sdc`` and ``6_final.spef`` (the flow's final extraction, reference
register chosen by the flow, worst hold of the whole block +6.9 ps against
+9.5 ps at the sign-off's FF corner). Loss is the tree's slack less the
final one:

.. list-table::
   :header-rows: 1

   * - endpoints at the tree
     - count
     - mean loss
     - largest loss
     - least final slack
   * - within 20 ps of the repair's target (under 70 ps)
     - 116
     - 5.6
     - 31.8 (``send_req_data[0]`` into ``send_slot_data[1][0]``)
     - +24.4 (``send_req_valid`` into ``send_slot_fresh[1]``)
   * - 70 ps and more
     - 871
     - 9.4
     - 56.9 (``send_req_data[7]`` into ``send_slot_data[1][7]``)
     - +27.6

The global-route stage repairs hold again to 20 ps with the flow
constraints, which bounds the near endpoints. A margin of 20 ps alone would
have left the worst of them about 12 ps short, so the 30 ps stays, and the
hook's comment now gives this run as its reason. The 56.9 ps losses of
endpoints that started higher were not traced. ``scan_en`` loses up to
90.9 ps on registers that keep 227 ps or more, and its least final slack
is +39.8 ps.

Fix and trial
=============

The tree's hold repair now runs with ``-setup_margin`` at
``CTS_SETUP_MARGIN`` (70 ps). A cell that would take its loads below 70 ps
is not inserted there and the resizer moves along the path. In the
resizer's source a cell after which the worst setup slack falls below 70 ps
is also backed out. ``PORT_HOLD_MARGIN`` and ``HOLD_SLACK_MARGIN`` are
unchanged.

Trial ``hold_setup_margin`` ran ``do-4_1_cts do-4_cts do-5_1_grt`` of this
branch on a copy of signoff-8's ``3_place.odb`` and ``3_place.sdc``, with
signoff-8's platform copy, on 2 threads, in a work folder of its own. The
tree up to ``4_1_cts_unrepaired.odb`` is that of signoff-8 (the same
balancing lines, +76.9 ps and -103.3 ps). Figures of ``4_cts.odb`` from the
same script, the stage's own lines agreeing:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
     - trial
   * - setup after the tree, SS
     - +42.2 ps (TNS 0)
     - +82.4 ps (TNS 0)
   * - hold after the tree, FF (BC)
     - +13.5 ps (``u_pipe.u_bmp2`` write data)
     - +13.5 ps (the same pin)
   * - hold after the tree, SS
     - +32.4 ps
     - +32.4 ps
   * - worst hold from a held port, FF
     - +49.7 ps
     - +49.7 ps
   * - port endpoints under 70 ps at FF
     - 116
     - 172
   * - hold cells in ``4_cts.odb``
     - 6,502
     - 6,511
   * - end of the hold repair (its own constraints)
     - +20.0 ps
     - +18.9 ps at ``u_regen.u_grant_queue.store[0][43]/D`` (RSZ-0064)
   * - post-tree hook
     - 763 s on 7 threads
     - 795 s on 2 threads
   * - global route, setup before and after its repair
     - -10.9 ps, +35.1 ps
     - -13.5 ps, +33.1 ps
   * - global route, hold after its repair and hold cells it added
     - +18.8 ps, 571
     - +19.6 ps, 573
   * - global-route wire
     - 1,170,156 um
     - 1,170,282 um

The global-route figures after repair come from ``5_1_grt.odb`` of each run,
read with the stage's SDC and its global-route parasitics; the others are
the stage's own lines. The one endpoint that the tree's repair leaves short
of its target keeps 48.9 ps with the flow constraints.

After the fix the worst 100 endpoints of the tree are still port paths
behind hold cells, now on branches after the input buffer (for example
``hold22555`` after ``_091429_`` on ``grant_ready``, 113.5 ps at SS), at
+82.4 ps and more, and four clock gate enables from ``ack_valid`` at
+83.5 ps. For ``hold26246``, on 21 of the paths from ``cpl_ready``, none of
the cell's loads needed delay beyond its position in the reload, so the
script leaves its check unnamed. At global route the port paths now start
at +53.7 ps (+35.1 ps in signoff-8), and the worst path is a register path
of the intake, ``u_intake.send_slot_fresh[1]`` into ``send_slot_wait[1]``,
with no hold cell, which the stage's repair left at +33.1 ps (signoff-8 left
its twin from ``send_slot_fresh[0]`` at +35.1 ps).

Not checked
===========

No full run, routing or extraction was made with the fix, so hold at FF
after extraction is not known. The global-route margin of 35 ps is missed
by 1.9 ps in the trial on the intake path above, which this record did not
trace. More port endpoints lie near the repair's target than in
signoff-8, so the losses of up to 31.8 ps seen there matter to more of
them. The capture registers' lateness and the clock gate
enables from ``ack_valid`` are not changed. The placement figure of the
reload was not reconciled with the stage's log.
