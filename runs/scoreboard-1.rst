==================================================
scoreboard-1: random seeds 28 and 32, a first fix
==================================================

The bench's scoreboard failed random seeds 28 and 32 on the unchanged
design, and seeds 10, 19 and 24 with the intake change of rate-1. This
record traces those five failures and tries a scoreboard change. The runs
used Verilator 5.046 builds at -O0 of commit c74768d in a work folder
outside the repository, with the bench list of ``design.json`` and single
``+test=random +seed=N`` runs. The change is not in the repository.

Causes
======

No failure was the design's. Each output that the scoreboard refused is
allowed by *Telde-RTX specification*, section *Order*: a timer event and an
ACK for one QP may be processed in either order, as may a continuation and
a new event of its QP.

* Seed 28, QP 11, cycle 1928. The design ran a timer event, its first
  continuation, a NAK run and four more continuations before a SACK that
  arrived at cycle 1708, and sent WR 206 from PSN 7098862 with length 5,
  which is possible only with 7098863 not yet acknowledged. The scoreboard
  had applied the SACK in every world, and when it inserted the timer event
  later, its recorded history allowed at most two continuations ahead of
  the SACK.
* Seed 32, QP 2, cycle 6189. Two timer events ran at the same base before
  the ACK of cycle 5921, and their chains left under backpressure at 6045
  and from 6189. Worlds with equal state had been merged, and the history
  kept was one in which the first timer's continuations ran after the ACK,
  so the second timer could not be placed behind them.
* Seed 19 with the intake change, QP 9, cycle 6560: the merge kept the
  earliest arming cycle but the history of another world of the group, as
  rate-1 traced.
* Seeds 10 and 24 with the intake change: retransmits of a timer run placed
  ahead of later ACKs. They pass with the change below and were not traced
  cycle by cycle.

The change
==========

Replay returns a list of worlds. When no plain replay explains an output, a
second pass lets pending continuations run just before the inserted timer
event and before each later input. The merge keeps the earliest-armed world
for its group, so that its history agrees with the arming cycle. A replay
stops at a world limit and then fails the run.

Results
=======

.. list-table::
   :header-rows: 1

   * - runs
     - design
     - result
   * - bench list of ``design.json`` (12 runs)
     - unchanged
     - 12 pass, event rate 991
   * - seeds 28 and 32
     - unchanged
     - pass
   * - seeds 25 to 27, 29 to 31, 33 to 46
     - unchanged
     - 18 pass, 36 and 41 fail
   * - seeds 10, 19 and 24
     - intake change
     - pass
   * - the same 20 seeds
     - intake change
     - 17 pass, 37 and 43 fail, 34 aborted at the work folder's 8 GB limit
   * - ``test=workload``
     - intake change
     - pass, event rate 1,000

Seed 36 ends with a send for QP 64 (WR 1914) that never got a grant, which
*Send requests* forbids. It passes with the old scoreboard, but the
scoreboard's world count steers the random traffic, so the two runs do not
carry the same traffic; whether the miss is the new scoreboard's or the
design's was not found. Seed 41 fails with both scoreboards, at cycle 6108
with the change and 6099 without. None of seeds 34, 36, 37, 41 and 43 was
traced, so the change is not landed, and the false failures of seeds 28 and
32 stay listed as a bench weakness. The sign-off bench check, coverage and
mutants were not run with the change.

Second change, landed
=====================

Seeds 36 and 41 were then traced cycle by cycle against the design's C-stage
events, and neither is the design's.

* Seed 36: the send for QP 64 (WR 1914) was accepted 7 cycles after an ACK
  of its QP, so *Order* makes it wait for that ACK, which sat behind 60 to
  80 cycles of ACK FIFO backlog. It was processed at cycle 8053 and got its
  NOT_OPEN grant at 8061, as the scoreboard expected, but the bench's
  settle step ends after 64 cycles without port activity, which came at
  8052, while the FIFO was still draining events that give no output.
* Seed 41, QP 578: the design ran a NAK, its continuation, a timer event, a
  SACK, a send and three more continuations ahead of a later NAK, in an
  order that *Order* allows. With the old scoreboard the later NAK's run is
  expected ahead of the continuations. With the change above, plain replays
  with a spurious timer event matched the same output value two cycles
  earlier, so the interleaved pass never ran and the true order was lost.

The change above is landed with one addition: the scoreboard reports
whether a send lacks its grant or a QP still owes an output once its pending
continuations run, and the bench's settle step waits, up to 1,024 cycles,
until none does.

.. list-table::
   :header-rows: 1

   * - runs, unchanged design
     - result
   * - bench list of ``design.json`` (12 runs)
     - 12 pass, event rate 991, longest run 12.3 s
   * - seeds 25 to 50
     - 25 pass, 28, 32 and 36 among them; 41 fails falsely as traced
   * - ``signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants``
     - design, bench, coverage and mutants pass

Seed 41 stays a false failure of the scoreboard and a listed weakness. Two
further replay changes that passed it either ran out of the work folder's
8 GB on other seeds or failed seeds 28 and 32 again. Replaying a merged
history loses orders, because merging keeps one history a state. A
scoreboard that branches on timer events as they become possible, instead
of replaying history, would remove the cause; it was not written.
