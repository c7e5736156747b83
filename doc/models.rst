=============
Murphi models
=============

The retransmission protocol and the context pipeline that carries it are
model-checked with Murphi. The models are in ``model/`` and are checked with
Rumur, the Debian package ``rumur``. Three models are kept.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``protocol.m``
     - one QP of the engine at the level of its event semantics, a lossy and
       reordering network, the receiving peer and the application
   * - ``pipeline.m``
     - the context pipeline cycle by cycle, with its bank schedule, write
       buffer, bypass and timer event queue
   * - ``arbiter.m``
     - the arbitration of the three sources at I1

``make model`` at the top, or ``make -C model``, generates the C verifiers in
``/var/cache/telde_rtx/model`` (variable ``BUILD``), compiles them with
``gcc -O2 -mcx16``, runs them on two threads and then makes the
counterexample runs described below. A run passes only when its log ends with
``No error found``, and a counterexample run passes only when the verifier
fails with the expected message. A missing ``rumur`` fails the target. The
protocol and pipeline models declare cover properties, and Rumur reports a
cover that is never hit as an error, so a model that no longer reaches its
interesting states fails. ``make -C model drain`` adds the drain property to
a smaller protocol model, with ``ACK_CAPACITY`` set to 1 by the Makefile, and
is kept out of the default target because of its cost. None of this runs in
CI.

Protocol model
==============

The engine holds the context of one QP and applies the events of
*Telde-RTX specification*, sections *Send requests* to *Continuations*, each
as one atomic step. The timer event queue holds the continuations in order,
and an ACK or timer event is taken only while the queue has a free entry for
its possible continuation, as the reservation rule gives.

The timer is kept as the timer scan keeps it, apart from the context. An
arming, which the scan turns into a deadline, expires at any time. Its timer
event then waits, in the fire mask and the timer event queue, until it
passes the pipeline. Both outlast the QP going idle, OPEN and CLOSE, so every
order of timeouts against acknowledgements, sends, OPEN and CLOSE is covered.
The context holds timer pending, which the send, OPEN and timer event rules of
*Telde-RTX specification*, sections *Send requests* and *Timer events*, set
and clear.

The network keeps data packets and acknowledgements apart. Either kind can be
lost at any time, and acknowledgements are taken in any order. The receiving
peer delivers packets in PSN order and keeps packets that arrive early. It
answers an in-order packet with an ACK, or with a SACK while later packets
are still held, an early packet with a NAK or with a SACK of the held run
that contains it, and a duplicate with an ACK. While the application is
active it may send a FATAL_NAK, and another only if the first was lost. The
application sends WRs of one or two packets, opens the QP at any initial PSN,
closes it, and may stop making requests for good.

.. list-table:: Size
   :header-rows: 1
   :widths: 30 12 58

   * - constant
     - value
     - meaning
   * - ``PSN_MODULUS``
     - 8
     - 3-bit PSNs, so the window wraps past PSN 0
   * - ``WINDOW_DEPTH``
     - 4
     - bitmap bits and packets in flight
   * - ``WR_SLOTS``
     - 2
     - WR records of the QP
   * - ``MAX_PACKETS``
     - 2
     - packets of one WR
   * - ``MAX_RETRIES``
     - 1
     - the retry limit
   * - ``DATA_CAPACITY``
     - 1
     - data packets in flight
   * - ``ACK_CAPACITY``
     - 2
     - acknowledgements in flight, 1 in the drain run
   * - ``CONTINUATION_CAPACITY``
     - 2
     - timer event queue entries for continuations
   * - ``TIMER_EVENT_CAPACITY``
     - 2
     - timer events of the QP in flight. The rules allow one, and the
       counterexample run ``protocol_stale_timeout`` needs two.

Two WRs of two packets fill the window, a run from base meets a WR boundary,
and two acknowledgements can cross. Each limit was cut to keep the run under
five minutes, and the cuts are listed under *What the models leave out*.

Messages each state may see
---------------------------

A message that its receiver does not expect is an error of the model, not a
dropped message.

.. list-table::
   :header-rows: 1
   :widths: 38 31 31

   * - message
     - QP OPEN
     - QP CLOSED or ERROR
   * - ACK, NAK, SACK or FATAL_NAK with P in [base, next]
     - applied
     - does not occur, because closing or failing the QP empties the network
   * - the same with P before base
     - does not occur, because the model rewrites a stale P to base
     - does not occur
   * - the same with P after next
     - error
     - does not occur
   * - SACK with a PSN at or after next in [F, L], or F after L
     - error
     - does not occur
   * - timer event
     - applied
     - timer pending and progress cleared, no other effect
   * - RTX or FATAL continuation
     - applied
     - applied, which for RTX does nothing
   * - send, open or close request
     - applied
     - applied
   * - data packet at the peer, PSN before next
     - delivered, held or answered as a duplicate
     - does not occur
   * - data packet at the peer, PSN at or after next
     - error
     - does not occur

Checks
------

The context checks are assertions made after every engine event. They depend
only on the engine and on what the peer holds, which only grows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - order
     - Base never passes a PSN that the peer has not received. A bitmap bit is
       set only for a packet the peer holds, bits outside [base, next) are
       zero, and base is the first hole. The peer receives no PSN at or after
       next and delivers every PSN once, in order.
   * - completions
     - WRs complete in posting order, and the completion names the newest of
       them. A WR completes DONE only when the peer has all its packets, and
       FATAL only after a FATAL_NAK of the current incarnation. A FATAL
       continuation ends only a QP whose peer sent a FATAL_NAK.
   * - data
     - Every retransmit command names a WR that is outstanding in the
       application's own record, its offset is the start PSN less that WR's
       first PSN, and the run stays inside the WR.
   * - context
     - next - base never exceeds W. WR count is 0 exactly when base equals
       next. The WR records are contiguous, the oldest holds base and the
       newest ends at next. An open QP with packets outstanding has an
       arming, a deadline or a timer event owed. Timer pending is 1 exactly
       when one of these is owed. A continuation is posted only into a
       reserved entry.
   * - timeout
     - A timer event that starts a run or ends the QP with RETRY_LIMIT comes
       from a deadline armed at or after the QP's last progress, which is a
       base advance or a send to an idle QP. This is the lower bound on the
       effective timeout in *Telde-RTX specification*, section *Timer scan*,
       stated as an order of events.
   * - deadlock
     - Once the application stops, every state has an enabled rule except
       the quiescent one, in which the QP is closed, failed or has nothing
       outstanding, the network is empty, no continuation waits and no
       arming, deadline or timer event is owed.
   * - drain (``make -C model drain``)
     - From every state, a state is reachable in which the application has
       stopped, no continuation waits, timer pending is 0 and the QP has
       nothing outstanding or is not open. A QP whose packets can never all be
       acknowledged, and which never fails, breaks it, as does a timer event
       or continuation that keeps posting itself. Checked with one
       acknowledgement in flight.

Abstractions
------------

A PSN that falls behind base is rewritten. The cumulative PSN of a waiting
acknowledgement becomes base, the stale part of a SACK range is dropped, an
ACK at base is dropped as lost because it can no longer change anything, and
an RTX continuation whose resume PSN is passed becomes one that does nothing.
Each rewritten message has the same effect on the engine as the original, and
the dropped ACK the same as its loss. This keeps 3-bit PSNs unambiguous,
which the 2^23 half range does for the 24-bit PSN. For the same
reason packets behind the peer's expected PSN are kept only as a count of
duplicates. The application numbers its WRs modulo 2 and restarts at each
OPEN.

An arming and the deadline that the scan makes of it are one state, because
the scan's next visit replaces a live deadline by a new arming of the same
QP. That replacement happens only in ``protocol_stale_timeout``, since the
rules arm a QP only while nothing is owed. The progress bit is undefined
while nothing is outstanding or the QP is not open, because no event reads it
before a send sets it. Each owed deadline and timer event carries a flag,
used only by the timeout check, that tells whether it was armed at or after
the QP's last progress. An OPEN, a CLOSE or the QP's failure clears the flags
as progress does. A timeout can act again only after a send to the idle QP,
which clears them anyway, and clearing them early merges states.

Pipeline model
==============

The model follows *Telde-RTX specification*, section *Bank schedule and
bypass*, and the timer event queue of section *Event intake*. QPs 0 and 4 are
in bank 0 and QP 1 in bank 1, the smallest case in which same-bank conflicts
and bypasses meet. An event issued at edge n is in I1 at n, its bank samples
the address at n+1, and it is in C at n+2, X at n+3, W1 at n+4 and W2 at
n+5. G1 and G2 run beside W1 and W2. At every edge the model does the
following.

1. I1 issues an event from a source or nothing. An event for a different QP
   of the same bank as the event in I1 is not issued. The read is skipped
   when the QP matches the event in I1, R or C, at distance 1, 2 or 3.
2. The bank of the event in I1 is read when its read is not skipped.
3. The write buffer is written to its bank unless that bank is being read.
4. The result in the X register is written to its bank unless the bank is
   being read or takes the buffered write. It then goes into the buffer,
   which must be empty or draining at this edge.
5. C takes the macro data, or the whole buffered word when the buffer holds
   its row, and X takes its operands from C or from the X register, W1 or W2
   by the distance.
6. An event leaving G2 turns its reserved entry into a queued continuation
   or frees it. The fire mask loads a timer event into a free entry.

The RTL keeps no W2 register. It loads the result of distance 2 or 3 into C
one cycle early, from the X register or W1, so X sees the same word that the
model takes from W1 or W2.

The context itself is not modelled. Each copy of each macro word (context,
bitmap, WR) in the banks, the write buffer and the pipeline registers carries
a flag that is true while it is the latest version of that word. When an
event passes X, the flags of every other copy of the words it changes are
cleared. A send writes the context and WR words. ACK, timer and continuation
events write the context and bitmap words and behave alike beyond I1.

Every source may offer an event for any QP at any edge, the output queues may
withhold credit at any edge, and any ACK, timer or continuation event may
post a continuation at G2. This covers every arbitration order, every hold
and every output stall. The timer event queue is kept as counts of queued
timer events and continuations, and an event leaving it may be for any QP. It
has 7 entries, the six stages from I1 to G2 and a fire mask of one QP.

.. list-table:: Checks
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - data
     - Every event in X sees the latest context, bitmap and WR words of its
       QP. A bypass register holds the event's QP. A write never meets a
       buffered write that cannot drain, so no write is lost. With no result
       in X and the buffer empty, every word in the banks is the latest.
   * - queue
     - Queued events and reservations never exceed the 7 entries. A queued
       timer event or continuation never waits for an entry.
   * - deadlock
     - In every state an ACK, timer event or continuation can issue, or an
       event is in flight. Nothing after I1 stalls, so the pipeline empties
       by itself, and each reservation is released or converted within six
       edges.

Arbitration model
=================

The four requesters of I1 (sends, ACK events, continuations and timer events)
offer events for QPs 0 and 4 (bank 0) and 1 and 5 (bank 1). The model keeps
the turn of the round robin, the pass-over flag, the event behind the send
and ACK heads, which may be out of view, and the two deferral registers of
the send/ACK tie-break. The grant is computed as the intake computes it, and
a separate function states the rules as the specification gives them. The
model starts either with free requesters or with aligned streams, sends for
QPs 0, 1, 0, 1 and ACKs for QPs 4, 5, 4, 5 that are never idle.

It checks that I1 is empty only when no event is issuable under the rules,
that an issued event is issuable, that aligned streams lose no cycle, and
that the requester holding the turn waits at most five cycles. A bound of
four fails, so five is the longest wait.

Results
=======

The figures are those of ``make -C model THREADS=3`` and ``make -C model
drain THREADS=3`` at commit 83e0caa, on the development machine.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 12 28

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - ``protocol``
     - 8,549,568
     - 96,986,264
     - 173
     - no error, all covers hit
   * - ``pipeline``
     - 1,850,300
     - 37,369,384
     - 106
     - no error, all covers hit
   * - ``arbiter``
     - 1,190,205
     - 5,022,205
     - 6
     - no error
   * - ``drain``
     - 2,717,312
     - 27,395,560
     - 140
     - no error, all covers hit

The whole default target, compilation included, took 5.4 minutes, and the
drain target 2.4 minutes. Rumur proves a liveness property after the search,
on one thread, by passing over the stored states until none learns more. With
two acknowledgements in flight, as in the protocol run, the drain run at
commit 3a2901e explored the same 8,549,568 states in 167 s and then spent
355 s in that pass, 8.75 minutes in all with compilation. The drain run was
therefore cut to one acknowledgement in flight, which leaves 2,717,312
states.

The drain property was seen to fail once by hand at commit 83e0caa, on two
copies of the drain run's model. In the first, a timer event for a QP that is
idle or not open arms the timer again, so timer pending never returns to 0.
The property failed after 147 s and 2,721,888 states, with a trace of 21
steps to a QP failed by a FATAL_NAK whose timer is still armed. In the
second, a send to an idle QP does not arm the timer and the armed check is
removed. Rumur checks liveness only when every cover is hit, so the two
covers of an owed timer event, which that copy cannot reach, were removed
from it, and deadlock detection was turned off. The property failed after
38 s and 633,520 states, with a trace of 24 steps. At commit ef3f25b the
deadlock rule found the stuck state of the second copy, made from the
protocol model, after 5 steps, and on a copy in which OPEN clears timer
pending the timer pending check failed after 3 steps.

Counterexamples
===============

Each counterexample run changes one rule of a model, in most cases back to
the rule as it stood before its fix, and must find its failure. The traces
are in ``BUILD/NAME.log``. Each becomes a testbench case, given here at the
ports of the full design.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - trace and fix
     - testbench case
   * - ``protocol_depth3``
     - Depth 3 with PSNs modulo 8. Open at PSN 6, a WR of PSNs 6 and 7, a WR
       of PSN 0, packet 6 lost, SACK of PSN 0 with P = 6. PSNs 6 and 0 share
       bit 0, so base passes PSN 6, which the peer lacks. Fixed by allowing
       only depths that divide 2^24 (DR-15).
     - Open at 0xFFFFFE, a WR of 2 packets and a WR of 1 packet, SACK for
       PSN 0 only with P = 0xFFFFFE. Base stays at 0xFFFFFE, and one command
       resends 0xFFFFFE and 0xFFFFFF (offset 0, length less one 1).
   * - ``protocol_fatal``
     - Open, FATAL_NAK taken while the QP stays OPEN, the application opens
       the QP again, and the FATAL continuation then fails the new
       incarnation, whose peer sent no FATAL_NAK. Fixed by decision 1 below.
     - QP open with one WR outstanding, FATAL_NAK, and an OPEN request whose
       handshake is 4 to 7 cycles after the FATAL_NAK's, so it is processed
       after the NAK and before the continuation. Expected a FLUSHED
       completion of the WR, OPEN granted, no FATAL completion, and a
       following send GRANTED.
   * - ``protocol_unarmed``
     - A send to an idle QP that does not arm the timer leaves its packets
       outstanding with no timeout. Shows the timer check.
     - covered by the DR-4 cases
   * - ``protocol_stale_timeout``
     - A send to an idle QP arms the timer and clears progress whatever
       timer pending holds. Open at PSN 4, a WR of PSN 4, which arms, open at
       PSN 0, the deadline of that arming expires, a WR of PSN 0, which arms
       again and clears progress, and the waiting timer event finds no
       progress and starts a run at PSN 0 (6 steps). An ACK of the first WR in
       place of the second OPEN does the same. Fixed by timer pending
       (*Telde-RTX specification*, section *Timer events*).
     - bench case ``timer_rearm``: RETRY_LIMIT 0, QPs sent one packet and
       ACKed inside T, then sent to again 1 to 17 cycles before the first
       arming's timer event, directly and after a second OPEN. No retransmit
       command and no RETRY_LIMIT completion may come, and the new packet's
       ACK completes DONE.
   * - ``pipeline_queue``
     - Without the reservation rule, no event leaves the queue while output
       credit is withheld, and the fire mask loads a timer event at each of 7
       edges. Every entry then holds a timer event that needs a second free
       entry, so neither the queue nor the ACK source can issue again (DR-12).
     - ``rtx_ready`` low, timeouts on 32 QPs with one packet lost each and
       ACKs offered, then ``rtx_ready`` high. Every timeout is processed, each
       lost packet is resent once, and the ACKs are taken.
   * - ``pipeline_hold``
     - Without the same-bank hold, sends for QPs 4, 4, 4, 0, 0, 0, 4, 0 (all
       bank 0) in consecutive cycles. The third QP 4 result waits in the
       buffer while the fourth QP 4 event reads bank 0, and the first QP 0
       result finds the buffer full, so one of the two writes is lost
       (DR-1).
     - That sequence as sends and ACKs, then a send to QPs 0 and 4 each,
       whose grants must carry the expected next PSN.
   * - ``arbiter_round_robin``
     - With a plain rotation and aligned streams, the send for QP 0 issues,
       then the rotation picks the ACK for QP 4 in the same bank and holds
       it, although the send for QP 1 could issue (DR-14).
     - aligned phase of ``test=workload``, one event a cycle
   * - ``arbiter_empty_pass``
     - The cycle after a pass-over is left empty while the passed-over
       requester is still held, although an event that frees it could issue
       (DR-18).
     - sustained phases of ``test=workload``, one event a cycle
   * - ``arbiter_pass_limit``
     - A held requester is passed over in every cycle, and I1 issues an
       event that the rules hold back.
     - none yet
   * - ``arbiter_tie_break``
     - The tie-break as first written. The ACK for QP 4 holds the turn while
       sends for QP 0 follow one another, the tie-break lets each send go
       first, and the ACK waits past the bound (DR-19).
     - none yet

Findings
========

The pipeline model never reaches a write that meets a buffered write that
cannot drain, so the write buffer is always empty, or written to its bank at
the same edge, when a result needs it. One buffer serves all banks, and a
replacing write never happens, so the OR of the write enables (DR-2) is never
used. DR-2's failing
case cannot occur while the same-bank hold is in place. The OR may stay as a
guard at no cost.

An RTX continuation whose resume PSN was acknowledged by a SACK in the
meantime starts its run at that PSN and resends it (cover ``resend of a
packet that a SACK acknowledged``). The peer drops the duplicate.

An RTX continuation left from an earlier incarnation of the QP can start a
run in the new one when its resume PSN falls inside the new window. The run
follows the new WR records and is a harmless duplicate.

A send to an idle QP can find the timer event of an earlier arming still
waiting (cover ``send to an idle QP whose timer event is still owed``), and
so can an OPEN (cover ``open with a timer event owed``). The send then sets
progress, and the waiting event only re-arms, so the first timeout that can
start a run acts on a deadline armed after the send.

Decisions for the specification
===============================

1. A FATAL_NAK for an open QP applies P and completes the WRs it
   acknowledges as DONE, as now, then sets state = ERROR and posts the FATAL
   continuation. The continuation completes the outstanding WRs with status
   FATAL (WR count = 0, base = next, bitmap cleared) only when the state is
   ERROR and WRs are outstanding, and does nothing otherwise. An OPEN or
   CLOSE between the two completes the WRs FLUSHED.
2. A QP is reopened only when the network holds no packet or acknowledgement
   of its previous incarnation. The engine cannot tell the two apart, so this
   is a rule for the software above it.
3. The bank port is given first to the read, then to the buffered write, and
   then to the new result, which goes into the buffer when it loses its
   cycle. The buffer is loaded at the same edge at which it is written to its
   bank.
4. C takes the whole buffered word, all three macro words, when the buffer
   holds its row. The word is the full result of the newest event for that
   row.
5. When two sources are held by the bank rule in the cycle a third issues,
   the first of them in rotation order has priority in the next cycle.

What the models leave out
=========================

The protocol model has one QP, two WR slots of one or two packets, a retry
limit of 1, one data packet and two acknowledgements in flight and two queued
continuations. It has no time, so deadlines, the tick divider and the
effective timeout are not modelled, and a deadline may expire at any time
after its arming. The timeout check therefore gives the lower bound on the
effective timeout as an order of events, and the upper bound is not checked.
Configuration changes, CONTROL.enable, resets, the init sweep, events
of other QPs and the order between QPs are left out, as is a peer that
discards early packets.

The drain run holds one acknowledgement in flight in place of two. Its
acknowledgements never cross, and a response that the peer makes while one
waits is lost. The drain property is therefore not checked from states with
two acknowledgements in flight, nor from engine states that only crossing
acknowledgements reach. The protocol run holds those states to the safety
checks, the deadlock rule and the covers. Any acknowledgement can be lost at
any time, so a state with two in flight reaches one with none, but whether
that state is among those of the drain run has not been checked.

The pipeline model has three QPs in two banks and a fire mask of one QP. It
models no context contents, so the event semantics and the outputs are left
to the protocol model, and which events post continuations is left free. The
timer scan, the deadline memory, the ACK FIFO and the flow-through paths,
the output queues beyond their credits, the ring node, the resets and the
init sweep are left out.

The arbitration model covers I1 alone, with four QPs in two banks. Credits,
the order table and the first cycle of a send in the skid are left out. A
head that they hold back takes no part in the arbitration, so it is covered
by a request that arrives later.
