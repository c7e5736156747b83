=====================================================
scoreboard-2: a scoreboard that branches forward
=====================================================

The bench's scoreboard keeps, for each QP, the possible worlds (context,
events not yet processed, continuations and owed outputs) for the processing
orders that *Telde-RTX specification*, section *Order*, allows. Until this
run it applied inputs three cycles after their handshake, merged worlds of
equal state and, when an output was unexplained, replayed a recorded history
with a timer event inserted. Merging kept one history for each state, so
orders were lost, and random seeds failed on the design as it stands. The
intake change of rate-1 could not be judged for the same reason. The
scoreboard now branches forward, and the model is unchanged.

Cause
=====

Seed 41 of the unchanged design, traced in scoreboard-1, is a false failure
of this kind. The run below on the scoreboard of 0ee1b27 shows it again, with
seeds 52 and 53 failing in the same way::

   BENCH FAIL: cycle 6108 qp 578: seen rtx{qp 578 wr 1754 psn 7797343 offset 31 length-1 10},
      expected [order 0: rtx{qp 578 wr 1754 psn 7797331 offset 19 length-1 22}, ...

Every failure of that scoreboard in the table below is a retransmit command
that was refused. Those of seeds 41, 52 and 53 were not traced again
cycle by cycle. All seven pass with the new scoreboard. The replay also costs
memory, up to 9.6 GB in seed 34 of the intake change.

Seed 24 of the unchanged design failed on a first version of the new
scheme, which let every arming push out the older deadline. A send for QP
1018 at cycle 2064 armed the timer, a second send at 2074 armed it again,
and a retransmit of the base came at 2092. The two armings set the same arm
bit before the scan saw it, so the deadline of the re-arming before them
was still valid and fired, as *Timer scan* allows. The design was right, and
the arming rule below came from that trace.

The new scheme
==============

Each world takes, in every cycle, each step that the specification allows it
next, and every step gives a new world. The set of a QP is therefore closed
at all times: it holds a world for every order of the steps possible so far.
An output taken at a port keeps only the worlds that owe it next on its
stream, and a QP left without a world is a failure. Worlds are merged only
when they are equal, or when one has the same state and no later cycle
bound than the other, since it then allows everything that the other allows.
More than 65,536 worlds for one QP fail the run with the message
``more than 65536 possible processing orders``.

The orders accepted are those of *Order*, read as follows.

* Events of one source are processed in handshake order. A send and an ACK
  event of one QP whose handshakes are at most 3 cycles apart are processed
  in either order, and otherwise in handshake order. An event is processed no
  earlier than the cycle after its handshake.
* A continuation is processed at any point after the event that posted it,
  before or after later inputs and timer events. Continuations of one QP keep
  the order in which they were posted.
* A timer event may be processed once a deadline may have expired, that is
  (TIMEOUT - 1) x (TICK_DIV + 1) cycles after the arming, at any point among
  the other events. A world keeps the arming cycles of at most two deadlines.
  The older one may still fire until it is replaced, and once the newer one
  fires both are gone. An arming within 32 cycles of the newer one joins its
  arm bit and keeps the older deadline, and a later arming replaces it.
* Outputs of a QP leave each port in the processing order of their events,
  and every send gets exactly one grant.

Each step is taken in the first cycle that allows it, so the cycles that a
world keeps are lower bounds of when the engine processed its events. Three
observations, all from *Pipeline* and *Event intake*, keep the sets small.

* ACK events of all QPs are processed in handshake order. Once every world
  of a QP has processed one of them, worlds of other QPs that still hold an
  earlier one are dropped.
* An output held at its port while ready is low is already formed and is the
  next of its stream, so worlds that owe another output there are dropped.
* A port that has shown no valid output for 4 edges owes nothing formed by an
  event issued more than 16 cycles earlier, because no stage after I1 stalls
  and the output queues are passed while empty. The event behind the first
  owed output, all later steps and the armings they made are then moved to
  that bound, which delays the deadlines those armings set.

The random test passes over a QP while it has more than 32 worlds, where the
limit was 8. With 8 the random runs carried about half the ACK events of the
old scoreboard's runs. With 32, seeds 1 to 60 of the unchanged design carry
233,564 ACK events against 256,897 and 69,956 sends against 61,376.

Results
=======

The runs used Verilator 5.046. The new scoreboard on the unchanged design ran
on the sign-off's own build of the bench (-O1) from the run below. The intake
change was applied with ``git apply`` to a copy of the tree outside the
repository and built from the same bench sources at -O0. The old
scoreboard is that of 0ee1b27, built at -O1 for both designs.

.. list-table::
   :header-rows: 1

   * - runs
     - design
     - old scoreboard
     - new scoreboard
   * - bench list of ``design.json`` (12 runs)
     - unchanged
     - 12 pass, event rate 991
     - 12 pass, event rate 991
   * - ``test=random`` seeds 1 to 60
     - unchanged
     - 57 pass, 41, 52 and 53 fail
     - 58 pass, 21 and 22 stop at the world limit
   * - bench list of ``design.json`` (12 runs)
     - intake change
     - 12 pass, event rate 1,000
     - 12 pass, event rate 1,000
   * - ``test=random`` seeds 1 to 60
     - intake change
     - 56 pass, 34, 37, 43 and 48 fail
     - 60 pass

.. list-table::
   :header-rows: 1

   * - figure, new scoreboard, unchanged design, -O1
     - value
   * - longest run of the bench list
     - 10.8 s (``test=random +seed=11``)
   * - longest passing run of seeds 1 to 60
     - 10.8 s (seed 11)
   * - peak memory of a passing run
     - 404 MB (seed 7, 30,924 worlds of one QP)
   * - peak memory of any run
     - 986 MB (seed 21, stopped at the limit after 19.8 s)

The other runs of the list take 0.4 to 5.9 s. With the intake change the
longest run at -O0 was 41.1 s (seed 31) and the peak memory 593 MB. The old
scoreboard's longest run was 10.7 s on the unchanged design and 25.4 s on
the intake change, with 0.74 GB and 9.6 GB at the peak.

``signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants -j 4``
on the unchanged design::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 437 s
   figures: bench_event_rate_permille=991 bench_bank_run_rate_permille=502 bench_send_to_grant_cycles=5 bench_ack_to_rtx_cycles=8

Mutants are caught 29 of 30 (3 proved equivalent) and 18 of 20 in control
logic. The survivors are 11, 104 and 105, the three of mutants-1. Coverage is
99.5% of lines and 98.8% of branches. On a version of the bench that kept
the older deadline for good, mutant 15 (``match_third`` of the timer
requester's ``bank_hazard`` stuck at 0) survived the list. Its stale context
at distance 3 looks like a timer event processed ahead of the event before
it, which *Order* allows, so only a later output shows it. Random seeds 2,
4, 5, 10 and 17 catch it there, seeds 1, 7 and 11 do not.

Not checked
===========

Seeds 21 and 22 of the unchanged design stop at the world limit, the first
at cycle 6084 for QP 1022 and the second at cycle 2134 for QP 325. They are
failures of the bench, not findings, and they were not traced. In such runs
several NAK and timer chains of one QP wait behind a blocked ``rtx_ready``,
and every placement of a timer event among their continuations stays open
until the retransmit commands come out. No failure of the intake change was
left to trace, so the change shows no fault that the bench can see.

The arming rule is stricter than *Timer scan* for armings 33 to 128 cycles
apart, or further apart while the scan is held, because the scan may not yet
have seen the earlier one. A design that fired the older deadline there would
be refused falsely.

The scoreboard sets no upper bound on when a timer event comes, so a timer
that fires late or never is caught only by the directed ``test=timer`` run.
Latencies are measured by the workload's probes and not by the scoreboard.
The order of outputs of different QPs on one port is not checked beyond the
grants, which follow the sends. The rules of the last list rest on the
pipeline as specified, and a design that held an output longer than 16
cycles behind an empty port would be judged stricter than the specification
alone requires. The gate-level runs and the Murphi models were not run.

On the RTL of release 1.1
=========================

The runs above judged the intake change as the patch of rate-1 wrote it.
The RTL that landed (rate-2) adds the deferral of DR-19 and the registered
order lookup. The same bench, built at -O1 from commit 4de2577 (the RTL of
release 1.1 with the four-state fix of c9a58cb, the same function), ran
random seeds 1 to 60, three at a time beside a full run of the flow: 59
pass, and seed 24 stops at the world limit::

    BENCH FAIL: cycle 3262 qp 5: more than 65536 possible processing orders

It is a limit of the scoreboard, like seeds 21 and 22 of the old intake,
and was not traced. The longest passing run took 17.4 s.
