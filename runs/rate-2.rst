=================================================================
rate-2: the intake change for the event rate, model and placement
=================================================================

Run rate-1 traced the 22 idle issue cycles of the workload's sustained
phases (991 permille against the locked goal of 1,000) and proposed a change
to the event intake. This run applies that change to commit 0ee1b27, checks
its arbitration rules with the Murphi model, runs the bench list and places
the design with the flow. The change as received was applied unchanged in
behaviour, with its comments brought to the project's style, and one fault
was fixed (below). Every process ran on at most 4 threads, in a build
folder outside the repository.

The change
==========

* The send skid has three slots, so that the next send is in view in the
  cycle after a take, when the registered ``send_req_ready`` has only just
  reopened the port.
* The order table has 64 entries, selected by QP bits 5:0 XOR bits 9:6, and
  is read once a cycle for the send accepted in the previous cycle.
* ``regfile_fifo`` gives the word behind its head from its spare registers.
  The retransmit queue leaves these outputs open.
* When the requester whose turn it is is held by the bank rule, an event of
  another bank or of the held QP is preferred, since it frees the held
  requester. In the cycle after a pass-over, while the requester is still
  held, only such an event may issue, where the cycle was empty before.
* A send head and an ACK head for different QPs of one bank, both clear,
  are ordered by their next events. The source whose next event is for
  another bank goes first, else the one whose next event repeats its QP.

The arbitration model found that the tie-break as received could starve an
ACK (DR-19). The ACK for QP 4 holds the turn while sends for QP 0 of the
same bank follow one another. The tie-break lets the send go first because
its next event repeats its QP, the ACK is then held behind the send, is
passed over once for the next send to QP 0, the following cycle is empty,
and in the cycle after it the tie-break applies again, so the ACK never
issues. The fix adds two registers, ``deferred_send`` and
``deferred_ack``. A head that the tie-break has held back is not held back
again before it issues. The
change now adds 137 lines to ``event_intake.v`` and removes 71, and adds
5 and 2 lines to ``regfile_fifo.v`` and ``retransmit_regen.v``.

Arbitration model
=================

``model/arbiter.m`` was rewritten for the rules above. It has the four
requesters of I1 (sends, ACK events, continuations and timer events) with
their round robin, QPs 0 and 4 in bank 0 and 1 and 5 in bank 1, the next
event behind the send and ACK heads (which may be out of view), the
pass-over flag and the two deferral registers. The grant is computed as the
RTL computes it. A separate function states the rules as the specification
gives them, and the model asserts that I1 is empty only when no event is
issuable under them, that an issued event is issuable, that aligned streams
lose no cycle, and that the requester holding the turn waits at most five
cycles. A bound of four fails, so five is the longest wait.

``make model BUILD=/var/cache/telde_rtx/s7/intake/model THREADS=2`` ran the
whole default target in 6 minutes 4 seconds::

   4053584 states, 45399176 rules fired in 122s.     (protocol)
   1850300 states, 37369384 rules fired in 167s.     (pipeline)
   1190205 states, 5022205 rules fired in 10s.       (arbiter)
   arbiter_round_robin: counterexample found (I1 held for a cycle while another source could issue)
   arbiter_empty_pass: counterexample found (I1 held for a cycle while another source could issue)
   arbiter_pass_limit: counterexample found (I1 issued an event that the rules hold)
   arbiter_tie_break: counterexample found (the requester with the turn waited past the bound)

The three new counterexample runs each restore one rule. ``arbiter_empty_pass``
leaves the cycle after a pass-over empty (the rule before the change),
``arbiter_pass_limit`` lets a held requester be passed over in every cycle,
and ``arbiter_tie_break`` drops the deferral, which is the tie-break as
received. The protocol and pipeline runs gave the state counts listed in
*Murphi models*, and the older counterexample runs their messages.

The pipeline model needs no change. Its clock edge is a rule set over every
source and QP that the same-bank rule and the credits allow, so it covers any
order that the arbitration can choose. The protocol model applies the events
of one QP atomically in any order and does not model I1.

Bench
=====

``signoff run signoff/telde_rtx.toml --only lock,design,bench -j 4 --out
/var/cache/telde_rtx/s7/intake/so`` ran on the worktree with the fix::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 76 s
   figures: bench_event_rate_permille=1000 bench_bank_run_rate_permille=502 bench_send_to_grant_cycles=5 bench_ack_to_rtx_cycles=8

All twelve runs of the bench list passed. Random seeds beyond the list were
not run, since the scoreboard is known to misjudge some of them (run
rate-1).

Placement
=========

``make place NUM_CORES=4`` ran synthesis, floorplan and placement in 15
minutes, then ``make check-floorplan vt-share NUM_CORES=2``. From the
placement log::

   [INFO FLW-0791] SLVT cones: 15544 cells under 170 ps, 13396 mapped to SLVT (room for 13396), SLVT 19258 of 64196 logic instances
   [INFO RSZ-0094] Found 1823 endpoints with setup violations.
       final |       0 |    2146 |      305 |     19 |   101 |    +0.2% | -140.855 |   -31099.5 |   -24162.7 |   1587 | u_pipe.c_state\[117\]$_DFF_P_/D
   worst slack max -140.9
   tns max -24020.4

``scripts/worst_paths.tcl`` on ``3_place.odb`` with placement parasitics
(loaded as the flow loads it, reading +124.5 ps on the placement of
signoff-5) gives the loop first, ``u_pipe.x_state[59]`` to
``x_state[57]`` at -120.7 ps over 31 levels, and the intake next. Every
intake path with negative slack (162 endpoints) starts at
``u_intake.send_slot_fresh[0]`` and ends in the send slots:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - levels
   * - ``u_intake.send_slot_data[2][58]``
     - -77.7
     - 32
   * - ``u_intake.send_slot_wait_sequence[23]``
     - -66.0
     - 32
   * - ``u_intake.send_slot_fresh[2]``
     - -51.1
     - 31
   * - ``u_intake.send_slot_boundary[18]``
     - -49.7
     - 31
   * - ``u_intake.send_slot_wait[1]``
     - -41.7
     - 25
   * - ``u_intake.send_slot_data[0][32]``
     - -38.2
     - 29

On the placement of signoff-5 the same script finds the worst intake path
at +168.1 ps over 21 levels (``send_slot_data[0]`` into the ACK queue's
head register). The worst path of the change runs from the fresh flag
through the one table read (the fresh slot's QP, the bucket and a 64-way
select), the send's order wait, the tie-break of the two heads, the
round robin with its freeing choice, and the shift and fill selects of
the slots' 180 data bits. Its 32 levels are all SLVT already. The send slots are
listed in ``SLVT_CONE_REGISTERS``, and the cone step found 15,544 cells
under 170 ps against an SLVT room of 13,396, so 2,148 stayed out of SLVT.
The loop, whose RTL did not change, reads about 245 ps worse than on the
placement of signoff-5 (31 levels against 25). Whether that comes from the
SLVT room or from the placement was not traced. The flow's worst endpoint,
``u_pipe.c_state[117]`` (a bank macro read into C), reads +33.3 ps in the
script's session, and that difference was not traced either.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (f10bbdb), and 0ee1b27 placed again
     - rate-2
   * - cells at synthesis, flow report
     - 57,187
     - 58,661
   * - standard-cell area at floorplan (um2, macros excluded)
     - 7,549
     - 7,737
   * - SLVT cone cells, mapped
     - 8,868 of 8,868
     - 13,396 of 15,544
   * - setup endpoints failing before repair
     - 46 (+78.5 ps)
     - 1,823 (-790.7 ps)
   * - setup slack after placement, flow log
     - +135.3 ps
     - -140.9 ps
   * - margin after placement (120 ps)
     - met
     - missed by 260.9 ps
   * - worst intake path, ``worst_paths.tcl`` method
     - +168.1 ps, 21 levels
     - -77.7 ps, 32 levels
   * - SLVT instances
     - 14,807 of 57,927 (cone step's line)
     - 19,258 of 64,196 (cone step's line), 20,736 of 64,520 after repair
       (``vt_share``, 32.1% against 35%, PASS)
   * - floorplan check
     - not run here
     - PASS, placed utilization 55.2%

The RTL of 0ee1b27 without the change, placed by the same command with
``RTL_DIR`` pointed at it and a build folder of its own, gave exactly the
figures of signoff-5 (57,187 cells, 8,868 cone cells, 46 endpoints at
+78.5 ps before repair and +135.3 ps after), so the flow and the tools
reproduce that run and every difference above comes from the change.

Most failing endpoints are not in the intake. Before repair 1,823
endpoints fail, and the flow's worst ones are bank macro reads into
``u_pipe.c_state``. On the worst path that ``report_checks`` gives into
``c_state[117]``, ``u_pipe.u_bmp3`` (at x 241, y 2 um) drives an AO22 of the
bank read multiplexer placed at x 10, y 198 um, the far corner of the die,
through 82 fF (474 ps for that gate), and four buffers bring the result
back east. The gate's two select nets reach other multiplexer gates in the
west region (x 5 to 78 um). On the placement of signoff-5 the same
endpoint has +270.3 ps in the script's session, against +33.3 ps here.

A first placement of the change as received, before the deferral fix, gave
59,831 cells, 10,326 cone cells (all mapped), 708 failing endpoints before
repair and -64.2 ps after it, worst at ``u_pipe.c_state[87]``. The two
netlists differ by 1,170 cells for two added registers, and their slack
after placement by 77 ps. Both miss the 120 ps margin widely.

Trial of a shorter intake path
==============================

A copy of the changed RTL in the build folder, placed by the same command,
took two steps off the intake's worst path. The head's order wait was read
from a table lookup of its own slot, so that the select of the fresh slot's
QP left the path, which keeps the behaviour. The tie-break took the send's
order state from registers only, so that a send in its first cycle after
the handshake never takes part in it, which is a small change of behaviour.
The trial was not simulated. Its placement was no better: 59,731 cells at
synthesis, 16,844 cone cells of which 14,168 were mapped, and 2,128 failing
endpoints before repair, the worst at -720.5 ps into
``u_pipe.c_state[128]``. It was stopped during the repair at -269.5 ps.
Shortening the intake's own path by a few levels does not by itself bring
the placement back.

Proposal
========

The change could not land as it stood, because the placement margin was
missed by 260.9 ps. Two things were proposed. The intake's decision should
lose about 11 levels, with the order wait of the head and the inputs of the
tie-break taken from registers, so that a send would take 6 cycles to its
grant against the limit of 7. And the bank read multiplexer should stay in
the band, by select registers duplicated for each bank row or a placement
region for the read path. The loss outside the intake was traced first.

Trace of the loss outside the intake
====================================

The placements of 0ee1b27 and of the change were compared on their
databases after global placement (``3_3_place_gp.odb``) and after placement
(``3_place.odb``), with short OpenROAD scripts kept in the build folder. A
cell counts as west when it lies west of x = 119 um, where the bank rows
begin.

.. list-table::
   :header-rows: 1

   * - figure, global placement unless noted
     - 0ee1b27
     - rate-2
   * - first gates behind the 12 bank macros, share in the west region
     - 7.8% of 919
     - 44.4% of 903
   * - the same gates, mean x (um)
     - 193.2
     - 139.6
   * - ``x_state`` registers in the west region
     - 99.7%
     - 65.6%
   * - cells of the ``x_state`` cone, 90th percentile of x (um)
     - 95.5
     - 140.2
   * - ``w1_state`` registers, mean x (um)
     - 160.0
     - 214.1
   * - cell area in the band (y 84 to 121 um) east of x = 120 um (um2)
     - 826
     - 1,487
   * - loop path into ``x_state[57]`` at placement, slack, levels (SLVT)
     - +129.4 ps, 25 (23)
     - -120.7 ps, 31 (29)
   * - the same path, summed distance between its cells
     - 196 um
     - 422 um
   * - path into ``c_state[117]`` at placement, slack, distance
     - +270.3 ps, 238 um
     - +33.3 ps, 935 um

The selects of the bank read multiplexer are not driven by the intake. In
both placements the 40 busiest select nets trace back to the four
``u_pipe.bank_sampled`` registers alone, and the intake drives only their
D inputs through ``bank_read``. Those registers sit in the west region in
both (x of 76 and 97 um). Nor do the select nets pull the gates west. The
AO22 ``_056906_`` of rate-2, at x 15, y 58 um after global placement,
takes bits of ``u_bmp0`` and ``u_bmp2`` (pins at x 192 um) and drives a gate
at x 227, y 93 um, so every one of its signal pins lies east of it. Both
global placements ended their routability passes with the same message and
similar inflation (+26.0% and +25.5%)::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The cause is global placement, not the SLVT room. The RTL of the context
pipeline did not change, but with the larger intake in the west region the
placer moved the write side (``w1_state``, ``buffer_state``) into the band
and left the read gates and part of the loop spread to the west. The loop's
worst path was already 29 of 31 cells SLVT, and its cells lie twice as far
apart. The 15,544 cone candidates against a room of 13,396 follow from
these longer paths. The block depends on where the global placer puts the
band's logic, and signoff-5's 15.3 ps above the margin leaves no room for
that.

Registered order wait
=====================

A send at the head of the skid was eligible in its first cycle on the
result of that cycle's table read. In the fix a fresh head is eligible only
when no bucket of the table is pending, which the new register
``none_pending`` gives exactly for the next cycle from ``bucket_pending``,
the ACK port and the take of the ACK head. Otherwise it waits one cycle and
issues on the lookup result registered in ``send_slot_wait``, so the table
read no longer feeds the arbitration and a send then takes 6 cycles to its
grant. Neither ``send_ok`` nor the tie-break, which reads it, depends on
the table read any longer. The change adds 16 lines to ``event_intake.v``
and changes one.

The proposal as written, in which a fresh send is never eligible, was run on
the bench first and failed::

   FAIL  bench        15 of 16 items passed, 107 s
           fail run/test=hazard: BENCH FAIL: 8295560 ns: RV-4 case, 1 WRs retired, backlog 16: completion at 6890 and grant at 6890, not 1 apart, ...
   figures: bench_event_rate_permille=999 bench_bank_run_rate_permille=502 bench_send_to_grant_cycles=6 bench_ack_to_rtx_cycles=8

Both misses come from the bench's timing of a send. The workload counts
each phase from the cycle after the first send's handshake, so two phases
gave 669 events in 670 cycles, and the RV-4 case derives its expected skew
from the lone send latency as if the added cycle lay after I1. With
``none_pending`` an uncontended send keeps its 5 cycles::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 102 s
   figures: bench_event_rate_permille=1000 bench_bank_run_rate_permille=502 bench_send_to_grant_cycles=5 bench_ack_to_rtx_cycles=8

The arbitration rules did not change, and the arbitration model leaves out
the order table, so the model was not changed. Its arbiter run and the four
arbiter counterexamples gave the results above again (1,190,205 states in
10 s).

Placement of the fix
====================

``make place NUM_CORES=3`` with the build in a folder of its own took 16
minutes, and ``make check-floorplan vt-share NUM_CORES=3`` followed. From
the placement log::

   [INFO FLW-0791] SLVT cones: 7974 cells under 170 ps, 7974 mapped to SLVT (room for 10843), SLVT 14921 of 59300 logic instances
   [INFO RSZ-0094] Found 233 endpoints with setup violations.
       final |       0 |      26 |        5 |      0 |     1 |    +0.0% |  121.542 |   -28320.0 |        0.0 |      0 | u_pipe.c_next_thermometer\[61\]$_DFF_P_/D
   worst slack max 121.8
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (f10bbdb)
     - rate-2, first placement
     - rate-2, registered order wait
   * - cells at synthesis, flow report
     - 57,187
     - 58,661
     - 58,903
   * - standard-cell area at floorplan (um2, macros excluded)
     - 7,549
     - 7,737
     - 7,802
   * - SLVT cone cells, mapped
     - 8,868 of 8,868
     - 13,396 of 15,544
     - 7,974 of 7,974
   * - setup endpoints failing before repair
     - 46 (+78.5 ps)
     - 1,823 (-790.7 ps)
     - 233 (+37.8 ps)
   * - setup slack after placement, flow log
     - +135.3 ps
     - -140.9 ps
     - +121.8 ps
   * - margin after placement (120 ps)
     - met
     - missed by 260.9 ps
     - met by 1.8 ps
   * - worst path, ``worst_paths.tcl`` method
     - +124.5 ps
     - -120.7 ps, loop
     - +110.0 ps, loop (``c_state[62]`` to ``x_state[185]``, 27 levels)
   * - worst intake path, ``worst_paths.tcl`` method
     - +168.1 ps, 21 levels
     - -77.7 ps, 32 levels
     - +115.8 ps, 21 levels
   * - first gates behind the bank macros in the west region, global
       placement
     - 7.8%
     - 44.4%
     - 7.1%
   * - SLVT instances (``vt_share``)
     - 14,807 of 57,927 (cone step's line)
     - 20,736 of 64,520 (32.1%)
     - 14,940 of 59,305 (25.2%), PASS
   * - floorplan check
     - not run here
     - PASS, placed utilization 55.2%
     - PASS, placed utilization 53.9%

The global placement of the fix put the read gates back in the band and the
``x_state`` registers all in the west region. The loop into
``x_state[57]`` reads +113.5 ps over 26 levels (24 SLVT) with 225 um between
its cells, and the path into ``c_state[117]`` +158.0 ps. The worst intake
path now runs from ``send_slot_data[2]`` through the table read into
``send_slot_wait[0]``, which is no longer part of the arbitration. One trial
was placed.

Not done
========

The margin is met by 1.8 ps, and the trace shows that it rests on where
global placement leaves the band's logic, which no change here controls.
Select registers for each bank row, placed in the band, would be a change
to ``context_pipeline.v``, and a placement region for the read path a change
to the flow's hooks. Neither was made. The ``worst_paths.tcl`` session
reads about 11 ps below the flow's log on both signoff-5 and this trial,
and the difference was not traced. No tree, routing or sign-off run was
made. Coverage, mutants, gate-level simulation, equivalence and the goals
check were not run. The bench has no case for the DR-19 starvation, nor for
a send that waits a cycle because another bucket is pending. The worst
path's levels were not split by RTL signal, because synthesis keeps no
names of the internal wires. Figures that involve the macros rest on their
abstract, typical-only models and are estimates.
