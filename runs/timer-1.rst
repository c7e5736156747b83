===================================================
timer-1: deadlines from before a QP's latest arming
===================================================

Two faults let a timer event act on a QP sooner than T after its last
progress (DR-31). A send to a QP with nothing outstanding cleared progress
and armed the timer while the deadline of the QP's earlier arming was still
valid in the deadline memory or waiting as a timer event. That timer event
then found progress clear and started a run at base, or at a retry limit of
0 put the QP in ERROR, although the peer had acknowledged everything. An
OPEN between the two did the same. Separately, a row read before a visit
that waited for the fire mask was judged against ``now`` at the visit,
after its arm bits had been taken at the read.

The fix (commit e0a6025) adds timer pending to the context word. A send to
an idle QP arms only while no timer event is owed to it and otherwise sets
progress, so the owed event only re-arms, and the timer scan takes ``now``
and ``now`` + TIMEOUT in the read cycle beside the arm bits. The bench's
reference model follows the changed rules, and the scoreboard holds at most
one deadline per QP, live while timer pending is set, which makes a timer
run or RETRY_LIMIT completion sooner than the timeout after the latest
arming match no allowed order.

Directed cases
==============

``timer_hold`` (TIMEOUT 1000, TICK_DIV 0, RETRY_LIMIT 15) times out 106 QPs
of rows 0 to 6 while ``rtx_ready`` is low, which fills the retransmit queue
and holds the scan. One QP in each of rows 1 to 7 sends, is acknowledged in
full during the hold and sends again before its old deadline. No timer run
of these QPs may come, each completes DONE, and each still grants a send.

``timer_rearm`` (TIMEOUT 1000, TICK_DIV 0, RETRY_LIMIT 0) takes the scan's
phase from one lone timeout. Ten QPs each send once, are acknowledged 600
cycles later and send again 1, 6, 9, 12 or 17 cycles before their old
deadline's timer event, five directly and five with a second OPEN 12 cycles
before the second send. No RETRY_LIMIT completion or timer run may come, and
the new packet's acknowledgement completes DONE.

Results
=======

``bash scripts/bench_depth.sh 128`` and ``64``, 4 threads, before the fix
with the RTL of 6096e45 and after it with that of e0a6025, each with the
bench of 1f2d922 (and, in the first rows, the bench of e0a6025).

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - WINDOW_DEPTH 128
     - WINDOW_DEPTH 64
     - run time, all runs (128 / 64)
   * - e0a6025
     - 6096e45 (before the fix)
     - 12 of 12 pass, the faults not seen
     - 12 of 12 pass
     - 32.6 / 27.0 s
   * - e0a6025
     - e0a6025
     - 12 of 12 pass
     - 12 of 12 pass
     - 32.3 / 31.8 s
   * - 1f2d922
     - 6096e45 (before the fix)
     - 9 of 14 pass
     - 9 of 14 pass
     - 12.1 / 11.5 s
   * - 1f2d922
     - e0a6025
     - 14 of 14 pass
     - 14 of 14 pass
     - 14.3 / 11.6 s

The sign-off takes at most 12 bench runs, so the bench list runs the two
cases after ``timer`` in one run (``+test=timer,timer_hold,timer_rearm``),
each from its own power-on. With that list the bench
passes 12 of 12 at both depths after the fix, and before it that run and
the three random runs fail (8 of 12 at WINDOW_DEPTH 128).

Before the fix ``timer_hold``, ``timer_rearm`` and random seeds 1, 7 and 11
fail at both depths, each run on its own:

.. code-block:: text

   BENCH FAIL: FAIL +test=timer_hold   QP 93: timer run of PSN 3809288 at cycle 2939, 845 cycles after its last progress (timeout 1000 cycles)
   BENCH FAIL: FAIL +test=timer_rearm  QP 592: RETRY_LIMIT completion at cycle 3146, 16 cycles after its last progress (timeout 1000 cycles)

In ``timer_rearm`` six of the ten QPs fail, those sent to 6, 9 or 12 cycles
before the event. On the RTL before the fix the window was measured as sends
4 to 13 or 14 cycles before the event. Seed 7's failure was traced to a timer run
of a new PSN 36 cycles after a send to an idle QP. Random seeds 1 to 60 pass
after the fix at both depths and all fail before it at WINDOW_DEPTH 128. The
random runs take about 1 s each instead of 6 to 9 s, since a QP no longer
keeps every earlier arming live (at most 902 processing orders of one QP
instead of 5,458). The timer requester's bank-hazard mutant of
runs/scoreboard-3.rst, planted by hand, is still caught by ``hazard`` on
seeds 1 to 3, and by ``timer_rearm``.

Weaknesses
==========

* ``timer_hold`` relies on 106 commands being more than the retransmit path
  holds. The ports do not show whether the scan was held, so an RTL that
  buffered more would let the case pass without the hold.
* ``timer_rearm`` takes the scan's phase from one lone timeout and the
  specified 6 cycles from issue to retransmit command, and assumes that the
  scan is not held between that timeout and the case.
* The scoreboard judges a live deadline against the current TIMEOUT, even
  one armed before a TIMEOUT write. A case that raises TIMEOUT while a
  deadline is live could be failed wrongly. No run does this.
