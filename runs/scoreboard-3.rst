==============================================================
scoreboard-3: the timer scan's deadline rule in the scoreboard
==============================================================

The bench's scoreboard keeps, for each QP, the worlds (context, inputs and
continuations not yet processed, owed outputs and live deadlines) of every
processing order that *Telde-RTX specification*, section *Order*, allows and
that the outputs seen so far leave open. Three weaknesses were left after
:doc:`scoreboard-2`. Random seed 24 stopped at the world limit on the RTL of
release 1.1. The scoreboard dropped an older deadline for an arming more than
32 cycles after the newer one, which *Timer scan* does not allow. And mutant
15 (``match_third`` of the timer requester's ``bank_hazard`` stuck at 0) was
caught only by some random seeds. This run changes tb/ alone. The RTL is that
of 9fe80ab, the same as 4de2577. The scheme made the random runs of the bench
list too slow for the bench's time budget, and a second change, described
under *Cost of an expansion*, removes that cost. It was judged on the RTL of
9fe80ab and again on that of main at 232a81e.

Cause
=====

Seed 24 was traced from the ports of QP 5 on the unchanged bench and replayed
into the scoreboard alone, without the bench's empty-port and held-output
calls. With the world limit lifted, QP 5 peaked at 180,319 worlds at cycle
3379 and collapsed to 41 when the retransmit command of cycle 3449 came, and
the run passed. With a timeout that never expires the same replay stays under
27 worlds. The worlds owed up to 20 retransmit commands, from timer events and
continuations taken in every order while the rtx port showed nothing of QP 5
from cycle 2855 to 3449. A world knew only the earliest cycle of each step,
so a world that had processed a timer event long ago stayed possible for as
long as its command could still be waiting in the queue. Each timer event
also branched twice, on the older and on the newer deadline.

The deadline rule
=================

*Telde-RTX specification*, section *Timer scan*, states:

   Arming writes nothing in the deadline memory. It only sets the QP's arm
   bit. [...] At a visit each entry is updated as follows. An armed entry
   gets deadline = now + TIMEOUT and valid = 1, and its arm bit is cleared.
   Otherwise, a valid entry with (now - deadline) mod 2^15 < 2^14 has
   expired. It is made invalid and its QP joins the 16-bit fire mask. The
   write clears only the arm bits that the read used, so an arm bit set after
   the read, including one set in the row's write cycle, survives to the next
   visit.

So a deadline stays valid until it expires or until a visit takes a later arm
bit, and it can expire only at a visit that finds no arm bit set. The visits
are not seen at the ports, and the scan is held while the fire mask waits for
the queue, so no time limit follows for the older deadline. Its timer event
can also wait in the queue after it fired, so it may be processed after the
later arming.

The new scheme
==============

* Every arming adds a deadline, and each stays live until a timer event of
  the QP is processed. Two armings in one cycle share one. Only the oldest
  live deadline fires. It fired at a visit before the next arm bit was set,
  so every later arming is moved to at least its own arming plus the
  timeout. A world in which a later deadline fired allows less, so it needs
  no world of its own, which removes one branch of each timer event.
* Each owed output and each arming keeps, for each stream, the first owed
  output whose taking shows that its step was processed. Steps are processed
  in order, so an output taken at cycle t bounds every step up to its own
  before t.
* An empty port (4 edges without valid) now drops a world that owes an
  output of a step bounded 16 cycles or more before, as no stage after I1
  stalls. In the other worlds the step behind the first owed output is moved
  to that bound, as before.
* A deadline whose next arming is bounded before the deadline could have
  expired was replaced unfired and is dropped.
* Worlds of one shape (context, timeouts, inputs left, continuations, owed
  outputs, number of live deadlines) are merged into one with the weaker
  bound of each: earlier armings, later upper bounds and fewer bounding
  outputs. It allows everything that either allowed. The cycle of the latest
  step no longer separates worlds, because only armings carry a cycle into
  later steps.
* The TIMEOUTS counter is held between the sums of each QP's fewest and most
  timeouts over its worlds. It was skipped when the worlds disagreed.

The world limit stays at 65,536. No bound on the number of worlds was found
in the specification: timer events and continuations have no latest cycle
while the retransmit queue is held, and each order of them leaves its own
owed commands.

Directed case for mutant 15
===========================

Rule 2 of *Bank schedule and bypass* sends an event whose QP matches the event
issued three cycles before to that event's result. Mutant 15 drops this for
timer events. Its stale read looks like a timer event processed ahead of the
event before it, which *Order* allows, so only a later output shows it.

``timer_after_ack`` in ``test=hazard`` uses QP 803 (bank 3) and two fillers,
801 and 802, in banks 1 and 2. A lone timeout first gives the cycle in which
the row's timer events issue (its command leaves 6 cycles after issue). In
each of 21 rounds a send for QP 803 arms the timer halfway between two visits,
so that the deadline fires 196 cycles after the send, and an ACK that retires
the send's WR is followed in consecutive cycles by ACKs for the two fillers.
The ACK's handshake moves one cycle a round over 21 cycles around the one
that issues it three cycles ahead of the timer event. In that round a stale
context puts the retired WR back. The
next round's ACK then retires two WRs, or the re-armed timer resends the old
PSN, and no order explains either. The case takes ``test=hazard`` from
7,629 to 15,682 cycles (0.2 s to 1.6 s).

The mutant was made by hand in a copy of the tree: ``bank_hazard`` was copied
to ``bank_hazard_mutant`` with ``match_third`` removed from ``bypass``, and
only ``u_intake.u_fire_hazard`` was switched to it. The sign-off's mutants
check was not run.

Results
=======

Verilator 5.046, the bench built as the sign-off builds it (-O1), three runs
at a time beside a full run of the flow. Old is the scoreboard of 9fe80ab
(run of the addendum of :doc:`scoreboard-2`), new is that of this record.

.. list-table::
   :header-rows: 1

   * - runs
     - old scoreboard
     - new scoreboard
   * - bench list of ``design.json`` (12 runs)
     - 12 pass, event rate 1,000
     - 12 pass, event rate 1,000, send to grant 5, ACK to retransmit 8
   * - ``test=random`` seeds 1 to 60
     - 59 pass, 24 stops at the world limit
     - 59 pass, 6 stops at the world limit
   * - seed 24
     - stops at cycle 3262 (QP 5)
     - passes, at most 3,775 orders, 11.2 s, 502 MB
   * - longest run of the bench list
     - 4.2 s (seed 1)
     - 34.0 s (seed 7), 9.3 GB, at most 48,271 orders
   * - bench list, all 12 runs
     - not measured
     - 60.4 s
   * - seeds 1 to 60, all runs
     - 268.5 s
     - 738.9 s

::

   BENCH FAIL: cycle 5092 qp 1022: more than 65536 possible processing orders

is the line of seed 6. The random test steers by the world count, so a seed
does not make the same run under both scoreboards.

Mutant 15, bench list and ``test=hazard`` with seeds 2 to 10:

.. list-table::
   :header-rows: 1

   * - run
     - mutant 15
     - unmutated RTL
   * - ``test=hazard`` (seed 1)
     - fails at cycle 12261
     - passes
   * - ``test=hazard``, seeds 2 to 10
     - each fails at the same case
     - not run
   * - ``test=random``, seeds 1, 7 and 11
     - pass
     - pass
   * - the other 8 runs of the list
     - pass
     - pass

::

   BENCH FAIL: cycle 12261 qp 803: seen rtx{qp 803 wr 298 psn 5012 offset 0 length-1 0},
      expected [order 0: nothing, qp_context state 1 base 5013 next 5014 retry 0 progress 0 mark 0 ...
   BENCH FAIL: 14912744 ns: directed case: seen cpl{qp 803 wr 299 retired 2 status 0 top 0},
      expected cpl{qp 803 wr 299 retired 1 status 0 top 0}

The resent PSN 5012 belongs to the WR that the round before had retired, and
the next round's ACK retires it a second time. So the bench list now catches
mutant 15 by its directed run, whatever the seeds of its random runs.

Versions on the way
===================

Three earlier versions of this scheme were run on the bench list and seeds 1
to 60, and each failed in a way that the final one fixes:

* A range of timeouts merged into one world lost the range of worlds merged
  after their successors were taken, and seed 31 read 225 timeouts against
  221 to 224. Timeouts are part of the shape again.
* With every arming kept and no arming bounded, ``test=queue`` stopped at the
  world limit on QPs 403 to 415, whose sends arm about every 32 cycles.
* Worlds of one shape that differed only in which step came first were kept
  as one. A NAK chain in ``test=hazard`` then lost the order in which a
  rejected send came before the chain's last continuation, and its command
  was refused (cycle 5549, QP 9). Keeping each order apart instead sent
  seeds 7, 10, 11 and 59 to the world limit. The per-stream bounds and the
  merge with the weaker bound replace both.

Cost of an expansion
====================

With the scheme above, seed 7 of the bench list took 34.0 s and 9.3 GB, and
the list took 60.4 s against the 40 s that ``design.json`` gives the bench.
Seed 7 was run again with counters in the scoreboard. Of its 855,657 worlds
made, 538,455 came from one expansion, of QP 321 at cycle 7811, which began
with 100 worlds and ended with 48,271. In that expansion 406,507 successors
weakened the world of their shape. The merge copied the world, and the copy
was branched at once on all its steps. Its successors weakened worlds that
had already been branched, and those were branched again, so a world was
branched once for every weaker twin that reached it. Every replaced copy
stayed in the set until the expansion ended, which gave the 9.3 GB. An
output whose taking merged two worlds also branched every world of the QP
again from the start, 229 times in seed 7.

The expansion now merges in place and branches late:

* A successor of a shape already held is merged into the world held, and is
  dropped.
* A world is branched when it leaves the work list, which is taken in order.
  The worlds after n steps are therefore merged before any of them is
  branched. A world that a merge weakens after its branching goes back on the
  list and is branched on all its steps again.
* Each world keeps the cycle up to which its steps are in the set, in place of
  one cycle for the QP. An output whose taking merges two worlds then
  branches only the merged world again.
* Holding back worlds on an empty port no longer regroups them. It changes no
  shape, so no two worlds can merge, and only the wake cycle is recomputed.

The worlds that an expansion ends with should be the same as before, because
a merge takes the weaker bound of each and the successors of a weaker world
are weaker, so the order of the merges does not matter. No trace was run
through both scoreboards to show it. In seed 7 the counters gave 187,017
worlds made (855,657 before), 17,627 weakening merges (496,651) and 140
worlds branched again after an output. Seed 6 no longer reaches the world
limit. The random test steers by the world count, so the runs with the new
scoreboard are not the same runs as before.

.. list-table::
   :header-rows: 1

   * - runs
     - before (cd2bf57, RTL of 9fe80ab)
     - after (RTL of 9fe80ab)
     - after (RTL of main at 232a81e)
   * - bench list, 12 runs
     - 12 pass, 60.4 s
     - 12 pass, 18.9 s
     - 12 pass, 20.9 s
   * - seed 7 of the list
     - 34.0 s, 9.3 GB, 48,271 orders
     - 5.0 s, 222 MB, 12,880 orders
     - 5.2 s, 222 MB, 12,880 orders
   * - longest run of the list
     - 34.0 s (seed 7)
     - 5.0 s (seed 7)
     - 5.2 s (seed 7)
   * - ``test=random`` seeds 1 to 60
     - 59 pass, seed 6 at the world limit
     - 60 pass
     - 60 pass
   * - seeds 1 to 60, all runs
     - 738.9 s
     - 268.8 s
     - 264.5 s
   * - longest of seeds 1 to 60
     - not recorded
     - 6.9 s, 655 MB (seed 55)
     - 6.4 s (seed 18), 655 MB (seed 55)
   * - most orders of one QP, seeds 1 to 60
     - 65,536 and over (seed 6)
     - 30,167 (seed 35)
     - 30,167 (seed 35)
   * - seed 6
     - world limit at cycle 5092
     - passes, 3.8 s, 2,486 orders
     - passes, 4.2 s, 2,486 orders
   * - seed 24
     - passes, 11.2 s, 502 MB
     - passes, 4.1 s, 1,980 orders
     - passes, 3.7 s, 1,980 orders

Times are wall-clock seconds of one run, three runs at a time, beside a full
run of the flow and other work on the machine, and vary from run to run. The
middle column is of 7d7ed4e, built with the counters still in. The last
column is of a8c00dd, the merge of main at 232a81e (``event_intake`` with the
port readies masked by the core reset) into this branch. Memory is the peak
resident size.

Mutant 15 was planted again in a copy of a8c00dd as described above, and
the list and ``test=hazard`` with seeds 2 to 10 were run. Every
``test=hazard`` run fails at the same lines as before, and the other 11 runs
of the list pass:

::

   BENCH FAIL: cycle 12261 qp 803: seen rtx{qp 803 wr 298 psn 5012 offset 0 length-1 0}, ...
   BENCH FAIL: 14912744 ns: directed case: seen cpl{qp 803 wr 299 retired 2 status 0 top 0},
      expected cpl{qp 803 wr 299 retired 1 status 0 top 0}

Sign-off bench checks
=====================

``signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants
-j 2`` was run on a clone of a8c00dd. The lock check found no lock folder
beside that clone and was run again with one, alone:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 521 s
   figures: bench_event_rate_permille=1000 bench_bank_run_rate_permille=502 bench_send_to_grant_cycles=5 bench_ack_to_rtx_cycles=8

The sign-off's own runs of the list took 18.9 s together, the longest 4.8 s
with 224 MB allocated (seed 7). Of its mutants, 29 of the 30 drawn over all
modules and 18 of the 20 in control logic were caught, against bars of 26
and 14. Three more were proved equivalent and replaced. The survivors are 11 (``propagate_in[0]`` of the end compare's prefix scan stuck
at 0), 104 and 105 (the timer scan's memory write enable and
``write_pending`` stuck at 1).

Misses and what is not checked
==============================

* The merge with the weaker bound, and a separate deadline for armings that
  the scan may have joined, accept a little more than the specification
  allows in timing. Outputs and their order are held exactly.
* There is still no latest cycle for a timer event, so a late or missing
  timeout is caught only by ``test=timer``.
* The replay of seed 24 used the ports of one QP and no empty-port calls.
* Mutant 15 was planted by hand. The sign-off's gate-level runs were not run
  on the new bench. No bench document exists in doc/, so none was updated.
* The three surviving mutants of the sign-off's draw have no better test yet.
* Seeds 3, 18, 35 and 60 take 6.1 to 6.4 s. None of them is in the bench
  list.
