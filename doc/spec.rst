=======================
Telde-RTX specification
=======================

Telde-RTX is the retransmission engine of one port of an 800 Gb/s RDMA NIC.
It holds the reliable-connection state of up to 1,024 resident queue pairs
(QPs), assigns packet sequence numbers (PSNs) to new sends, merges ACK, NAK
and SACK events into a window per QP, and regenerates retransmit commands for
lost packets. The block is ``telde_rtx``, built flat in ASAP7 and closed at
830 MHz at the SS corner (0.63 V, 100 C).

The chip carries two engines, one per port, and both are instances of the
same hardened block. Nothing in the block tells the two apart, so they share
one GDS and one set of views. The register ring gives each its node number
after reset.

Environment
===========

The transport scheduler sits against the west edge. It sends requests and
takes grants, and the packet builder and the completion queue take
retransmit commands and completions on the same edge. The receive parser is
across the die and delivers ACK, NAK and SACK events to the east edge. The
register ring and the test ports enter on the south edge, and the core clock
comes from the NIC spine at the south-west corner. The ports, their words and
the registers are specified in *Telde-RTX interface*.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 15 10 55

   * - parameter
     - values
     - default
     - effect
   * - ``WINDOW_DEPTH`` (W)
     - 64 or 128
     - 128
     - PSNs in flight per QP, bitmap width, thermometer width

The bitmap is circular. Bit i holds the packet whose PSN is i modulo W, so the
window advances without a shifter. This stays aligned when the 24-bit PSN
wraps from 0xFFFFFF to 0 only if 2^24 is a multiple of W, which limits W to a
power of two. With W = 96, for example, 2^24 mod 96 = 64. PSN 0xFFFFC0 and
PSN 0 then both map to bit 0 although they are 64 packets apart, and a SACK
for PSNs 0 to 5 would set the bits of the lost packets 0xFFFFC0 to 0xFFFFC5.
Depths from 64 to 128 are acceptable, so 64 and 128 are the only legal
values. Elaboration stops with an error for any other value. With W = 64 the
upper 64 bits of the bitmap word are zero. Throughput does not depend on W.

The planned size is 58,182 cells at W = 128, the count of run signoff-2
(50,298 at the first synthesis). Two changes added the rest: the intake's
first order table and its two send slots (about 280 flip-flops and 3,200
cells, run place-3) and the shortened context loop, with its bypass
candidates loaded in C, the carried thermometers and the registered event
ranges (about 500 flip-flops and 4,400 cells, run place-4). The completion
word formed in W1 brought the count to 57,171 (run signoff-3). Release 1.1,
whose intake has a three-slot send skid and an order table of 64 entries
shared by hashed QPs, has 58,887 cells (run signoff-8). At W = 64 the design
has 45,926 cells (run depth64-1).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 48

   * - unit
     - module
     - instance
     - contents
   * - event intake
     - ``event_intake``
     - ``u_intake``
     - ACK port and retiming registers, ACK FIFO, send skid buffer, timer
       event queue, arbitration, hazard check, I1 registers
   * - context pipeline
     - ``context_pipeline``
     - ``u_pipe``
     - bank address registers, 12 bank macros, write buffer, 4:1 bank
       multiplexer, bypass, C, X and W1 registers, init sweep
   * - SACK merge and window advance
     - ``sack_window``
     - ``u_pipe.u_exec``
     - combinational logic of the X stage
   * - retransmit regeneration
     - ``retransmit_regen``
     - ``u_regen``
     - G1 and G2, retransmit FIFO, grant and completion queues, west output
       port registers
   * - timer scan
     - ``timer_scan``
     - ``u_timer``
     - deadline macro, arm vector, tick counter, expiry scan, fire mask
   * - register-ring node
     - ``ring_node``
     - ``u_ring``
     - ring protocol, configuration and status registers, clock-domain
       crossing

The top holds the reset synchronizers and the test clock multiplexer.
Macros, clock gates, the clock multiplexer and synchronizers are reached only
through the wrappers ``sram_256x128``, ``sram_256x256``, ``sram_64x256``,
``regfile_64x64``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``. The ACK
FIFO and the retransmit FIFO are each controlled by ``regfile_fifo``, which
keeps the head and two spare registers behind it and passes words around the
register file while it is empty. The
parallel-prefix modules ``prefix_scan`` and ``serial_compare`` serve the PSN
window compares, the SACK range masks and the find-first-hole and
trailing-ones scans.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 44

   * - memory
     - macro
     - count
     - instances
   * - QP context
     - fakeram_256x128
     - 4
     - ``u_pipe.u_ctxB.u_macro`` for bank B
   * - acknowledged-packet bitmap
     - fakeram_256x128
     - 4
     - ``u_pipe.u_bmpB.u_macro`` for bank B
   * - work-request records
     - fakeram7_256x256
     - 4
     - ``u_pipe.u_wrB.u_macro`` for bank B
   * - timeout deadlines
     - fakeram7_64x256
     - 1
     - ``u_timer.u_deadline.u_macro``
   * - ACK FIFO (128 bits as a pair)
     - fakeregfile_64x64
     - 2
     - ``u_intake.u_ack_fifo_lo.u_macro``, ``u_intake.u_ack_fifo_hi.u_macro``
   * - retransmit FIFO
     - fakeregfile_64x64
     - 1
     - ``u_regen.u_rtx_fifo.u_macro``

The bank of a QP is bits 1..0 of its index and the row is bits 9..2. A bank's
context, bitmap and work-request macros share one address and one schedule,
and together they hold the 512-bit context word of a QP. The shipped
behavioral models of fakeregfile_64x64 and fakeram7_64x256 are wrong or empty,
so the project keeps its own models of all four macro types, written from
their Liberty pins.

Pipeline
========

An event accepted at edge 0 advances one stage an edge. No stage after I1
ever stalls. I1 alone decides whether to issue, from the credits of the
output queues and the continuation queue. An event in I1 at edge n has its
bank address sampled by the macros at n+1, its C register loaded at n+2, its
X register at n+3 and W1 at n+4. Regeneration loads G1 at n+4 and
G2 at n+5.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - stage
     - send edge
     - ACK edge
     - work
   * - I0
     - 0
     - 0, 1
     - port register. An ACK also passes a retiming register because the
       parser is across the die.
   * - I1
     - 1
     - 2
     - arbitration, bank hazard check, bank address registers
   * - R
     - 2
     - 3
     - bank macros sample the address
   * - C
     - 3
     - 4
     - macro data or write-buffer word, 4:1 bank multiplexer, bypass
       candidate, base and next thermometers, event thermometers and
       ranges, context register
   * - X
     - 4
     - 5
     - execute (the context loop)
   * - W1
     - 5
     - 6
     - previous result kept for the bypass, write to the bank, completion
       word (WR id of the newest completing record) formed from the X
       results
   * - G1
     -
     - 6
     - hole run matched against the four WR records
   * - G2
     -
     - 7
     - packet offset, run clipped to its WR, command register, continuation
       posted
   * - O
     - 5
     - 8
     - output port register (grant for a send, retransmit command for an
       ACK)

A send therefore reaches its grant in 5 cycles against the limit of 7, and an
ACK or NAK reaches its first retransmit command in 8 cycles against the limit
of 11. A send that arrives while an entry of the order table is pending
takes 6 cycles, and 7 when it waits for an ACK event of its own entry that
the bank rule holds for a cycle (see *Order table*). A completion caused by
an ACK leaves at edge 7, because its word is formed in W1 from the X
results. Each path keeps at least one cycle in reserve for a register stage
that layout may need, most likely a capture register beside the bank
macros. The send path loses that cycle in the 7-cycle case. The latencies as
seen at the ports are tabulated in *Telde-RTX interface*, section
*Latencies*.

Bank schedule and bypass
------------------------

The macros are single-port, so a bank performs one read or one write a cycle.
A result is written to its bank in the cycle after X, unless that bank is
being read in that cycle. The result then waits in the write buffer (512
bits, row, bank and three write enables) and is written in the next cycle.
Three rules keep the schedule safe.

1. I1 holds for one cycle an event for a different QP of the same bank as the
   event it issued in the previous cycle. A bank is therefore never read for
   two different rows in consecutive cycles, and a write that lost its cycle
   to a read always finds its bank free in the next cycle. One write buffer
   serves all four banks, because it is written to its macro and reloaded in
   the same cycle.
2. An event skips its bank read when its QP matches one of the events issued
   in the three previous cycles. At X it takes its context from the newest
   match. At distance 1 that is the X register. At distance 2 or 3 the match
   is still in X or W1 while the event is in R, so C loads a copy of it then,
   and X chooses between C and its own register with one select for each 16
   bits. A read would be stale here, because the earlier event writes
   its bank at the same edge as the read or later.
3. Otherwise the event reads its bank. If the write buffer holds its row in
   the cycle the data returns, C takes the buffer word in place of the macro
   data. A write that replaces a buffered write to the same row ORs the write
   enables, so a send's WR record survives a following ACK's context and
   bitmap write.

A run of different QPs in one bank costs two cycles an event. Events that
repeat a QP, or spread over the banks with no two consecutive events for
different QPs of one bank, sustain one event a cycle. The pipeline Murphi
model checks the three rules (see *Murphi models*).

The context loop
----------------

X reads the 512-bit context word and writes the updated word into its own
register. An event in C whose QP matches the event in X takes its operands
from that register, so a context update reaches the next event for the same
QP in the following cycle. This loop cannot be pipelined and must close in
one cycle. Its budget at SS, with the placement margin, is derived below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - clock period
     - 1,204.8
   * - setup uncertainty
     - -36
   * - OCV, 5% on about 1.1 ns of clock and data path
     - -55
   * - placement margin
     - -120
   * - clock-to-Q of the X register
     - -68
   * - setup of the X register
     - -20
   * - bypass multiplexer
     - -40
   * - left for logic and wire
     - about 865

The kit's SS tables give about 36 ps a level in SLVT and 44 ps in LVT at a
fan-out of 3. The 865 ps hold 24 SLVT levels with no wire at all, so the loop
is limited to 22 SLVT levels (about 790 ps) and keeps about 70 ps for the
wires of the 512-bit word. The loop cone is mapped to SLVT. In LVT the same
budget would allow only 19 levels.

Everything that depends only on the event is computed before X: opcode
decode, SACK range masks from the PSN bits and one-hot PSN positions. In X the
window compares of the event's PSNs against base and next PSN run beside the
bitmap merge. A circular trailing-ones scan from base follows, built as a
parallel-prefix network. Its result is both the mask of bits to clear and,
encoded, the new low bits of base. The upper bits of base (23..7 at W = 128,
23..6 at W = 64) are chosen between their old value and its precomputed
increment by whether the scan wrapped. WR retirement is derived from the scan
mask in parallel with the encoder. Hole-to-WR mapping and output formatting
happen after X.

Base is carried both in binary and as a W-bit circular thermometer, so no
decoder sits in the loop. The thermometer of base has bits (base mod W) to
W-1 set. For a word read from memory C derives it from base, and the bypass
carries it beside base. The new thermometer is formed from the old one and
the mask of bits the scan cleared:

* when the scan clears bit W-1 (it wrapped), new = old OR NOT cleared
* otherwise, new = old AND NOT cleared

The first form is needed because the cleared bits then run across bit W-1.
For example, at W = 128 with base 126 and next PSN 140, an ACK for 130 clears
bits 126, 127, 0 and 1. Old AND NOT cleared is then empty, while base 130
needs bits 2 to 127, which old OR NOT cleared gives. An advance by the whole
window clears every bit and also takes the first form, which correctly leaves
the old thermometer in place.

Per-QP state
============

The 512-bit context word of a QP is one row of each of its bank's three
macros. Fields not listed are zero.

.. list-table:: Context macro word (128 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - values
   * - 1:0
     - state
     - 0 CLOSED (after reset), 1 OPEN, 2 ERROR
   * - 25:2
     - base PSN
     - oldest unacknowledged PSN
   * - 49:26
     - next PSN
     - PSN that the next granted send receives
   * - 53:50
     - retry count
     - consecutive timeouts without progress
   * - 54
     - progress
     - base advanced since the last timer event
   * - 55
     - retransmit mark
     - a run was started since base last advanced
   * - 57:56
     - WR head slot
     - slot of the oldest outstanding WR
   * - 60:58
     - WR count
     - 0 to 4 outstanding WRs
   * - 61
     - timer pending
     - the QP's timer was armed and the timer event of that arming has not
       yet been processed
   * - 127:62
     - zero
     -

.. list-table:: Work-request macro word (256 bits), slot s in bits 64s+63 to 64s
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - values
   * - 15:0
     - WR id
     - from the send request
   * - 39:16
     - first PSN
     - first PSN assigned to the WR
   * - 47:40
     - packet count
     - 1 to W
   * - 63:48
     - zero
     -

The outstanding WRs are slots head, head+1 and so on (modulo 4), WR count of
them. They are in PSN order and contiguous, the first PSN of each being the
end (first PSN plus packet count) of the one before. The oldest WR's first PSN
may lie below base when it is partly acknowledged.

The bitmap macro word (128 bits) has bit i set when the packet with PSN equal
to i modulo W, inside [base, next), has been acknowledged by a SACK. Bits
outside [base, next) are zero, and at W = 64 bits 127:64 are zero. The base
thermometer is not stored.

The following invariants hold between events: next - base <= W (modulo 2^24),
and WR count is 0 exactly when base equals next.

Protocol rules
==============

PSN arithmetic is modulo 2^24. For PSNs, a < b means (b - a) mod 2^24 lies in
1 to 2^23-1. A PSN x lies in [base, next) when (x - base) mod 2^24 <
(next - base) mod 2^24, and in [base, next] when the first difference is at
most the second. Every event makes one pass through X and gives at most one
grant, one completion and one retransmit command. The reference model
implements these rules.

Send requests
-------------

Every send request gives exactly one grant. Its first PSN field is set as
stated in *Telde-RTX interface*, section *Grant*.

.. list-table::
   :header-rows: 1
   :widths: 12 33 15 40

   * - opcode
     - condition, in order
     - grant status
     - effect
   * - SEND
     - state is not OPEN
     - NOT_OPEN
     - none
   * -
     - WR count is 4
     - WR_FULL
     - none
   * -
     - packet count c is 0, or (next - base) + c > W
     - WINDOW_FULL
     - none
   * -
     - otherwise
     - GRANTED
     - first PSN = next. The record {WR id, next, c} is written to slot
       (head + count) mod 4, WR count rises by 1 and next rises by c. If base
       equalled next before the send and timer pending is 0, the QP's timer is
       armed and progress is cleared. If base equalled next and timer pending
       is 1, the timer is not armed and progress = 1, so the timer event still
       owed to the QP only re-arms.
   * - OPEN
     - always
     - GRANTED
     - Outstanding WRs, if any, are first completed in one completion with
       status FLUSHED. Then state = OPEN, base = next = initial PSN, retry
       count, progress, mark, WR head and WR count are 0 and the bitmap is
       cleared. Timer pending is kept, since a timer event may still be owed
       to the QP.
   * - CLOSE
     - state is CLOSED
     - NOT_OPEN
     - none
   * -
     - otherwise
     - GRANTED
     - Outstanding WRs, if any, are completed FLUSHED as for OPEN. Then state
       = CLOSED, WR count = 0, base = next and the bitmap is cleared.
   * - reserved (3)
     - always
     - NOT_OPEN
     - none

A flushing completion carries the number of outstanding WRs and the WR id of
the newest one.

ACK, NAK, SACK and FATAL_NAK
----------------------------

An event of any of these kinds for a QP that is not OPEN is ignored. It gives
no output and changes nothing. For an OPEN QP the steps are taken in this
order.

1. The cumulative PSN P is applied when it lies in [base, next]. Every PSN
   before P is then acknowledged. A P outside that range is stale or bogus
   and is ignored, and the rest of the event still applies.
2. A SACK range [F, L] applies when L is not before F, F is before next
   and L + 1 is after base. It sets the bitmap bits of the PSNs from the
   later of F and base up to, not including, the earlier of L + 1 and next.
   Other kinds set no bits. The ends are compared with the window, and not
   each PSN with the ends, because the PSN order is not transitive across
   half the PSN space (F can be before base while (x - F) mod 2^24 is at
   least 2^23 for a PSN x of the window). For a range of at most 2^23 - W
   PSNs the bits set are exactly those of the window PSNs x for which F is
   at or before x and x is at or before L. A longer range sets either the
   same bits or none.
3. Base moves to the first PSN at or after max(base, P) that is not
   acknowledged, or to next if there is none. A set bitmap bit counts as
   acknowledged, and the bits that base passes are cleared. Where P was
   ignored, the search starts at base.
4. If base advanced, retry count = 0, progress = 1 and mark = 0. The WRs
   whose last PSN is before the new base retire, oldest first, and one
   completion with status DONE gives their number and the WR id of the newest
   one retired.
5. A retransmit run is decided with the mark as left by step 4.

   * NAK: a run starts at base if base differs from next.
   * SACK: a run starts at base if the mark is 0 and some bitmap bit is still
     set, which means a packet above the first hole has been acknowledged.
   * ACK: no run.
   * FATAL_NAK: no run. The QP goes to ERROR in this event, and the event posts a FATAL continuation.

   When a run starts, mark = 1.

Timer events
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition, in order
     - effect
   * - state is not OPEN, or base equals next
     - progress = 0. The timer is not re-armed.
   * - progress is 1
     - progress = 0, and the timer is re-armed.
   * - retry count + 1 exceeds the retry limit
     - state = ERROR. Outstanding WRs are completed in one completion with
       status RETRY_LIMIT, WR count = 0, base = next and the bitmap is
       cleared. No run starts and the timer is not re-armed.
   * - otherwise
     - retry count rises by 1, mark = 1, a run starts at base and the timer
       is re-armed.

Every timer event sets timer pending to 1 when it re-arms the timer and to 0
otherwise. A send arms the timer only while timer pending is 0, and only a
timer event re-arms it, so a QP has at most one arming or deadline at a time
and every timer event comes from the QP's latest arming. Where a send finds a
timer event still owed, it sets progress instead, and that event re-arms.

The retry limit is the RETRY_LIMIT register. The comparison uses the
incremented count before it is stored, so a limit of 15 takes effect although
the field holds only 4 bits.

Retransmit runs
---------------

A run starts at PSN S and covers the PSNs from S up to, not including, the
first acknowledged PSN after S or next, whichever comes first. It is clipped
to the end (first PSN plus packet count) of the outstanding WR that holds S.
The command gives that WR's id, S, the offset S minus the WR's first PSN, and
the run length less one. A run always starts at or after base, so the WR
records after retirement are enough to map it.

When the clipping shortened the run, regeneration posts an RTX continuation
whose resume PSN is the end of that WR.

Continuations
-------------

A continuation carries its kind, the QP and, for RTX, the resume PSN. It
passes through the pipeline like a timer event and changes no context field
except as stated here.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - kind
     - condition
     - effect
   * - RTX
     - state is OPEN and the resume PSN lies in [base, next)
     - mark = 1 and a run starts at the resume PSN by the rule above. It may
       post a further continuation.
   * -
     - otherwise
     - none
   * - FATAL
     - state is ERROR, WRs are outstanding and the continuation's PSN equals
       next (a FATAL continuation carries the next PSN of its FATAL_NAK)
     - the outstanding WRs are completed in one completion with status
       FATAL, WR count = 0, base = next and the bitmap is cleared
   * -
     - otherwise
     - none

A fatal NAK thus first completes the WRs that it acknowledges as DONE and puts
the QP in ERROR. Its continuation completes the rest as FATAL only while the QP
is still in ERROR with WRs outstanding, so an OPEN or CLOSE in between (which
completes them FLUSHED) is never undone by it.

Order
-----

Events of one source are processed in the order of their handshakes. A send
and an ACK event for the same QP are also processed in the order of their
handshakes, at any distance, and the send goes first when both handshakes
are at the same edge. Sends and ACK events for different QPs are not ordered
against each other. A send can still wait for an older ACK event of another
QP that shares its entry of the order table, which affects only its latency
(see *Order table*). A timer event
and an ACK for one QP may be processed in either order, as may a continuation
and a new event for its QP, since the continuation checks the state again.
Grants leave in the processing order of their sends, and completions and
retransmit commands leave in processing order. There is no order between
different output ports.

Timer scan
==========

The timer keeps a 1,024-bit arm vector and a deadline memory of 64 rows, each
holding 16 QPs of 16 bits (bit 15 valid, bits 14:0 deadline). A 15-bit tick
counter ``now`` advances every TICK_DIV + 1 clk cycles. Arming writes nothing
in the deadline memory. It only sets the QP's arm bit.

The scan visits rows in order, reading a row in one cycle and writing it back
in the next, so each row (QPs 16r to 16r+15) is visited every 128 cycles. The
read cycle takes the row's arm bits and the value of ``now``, and the visit
updates each entry against that value of ``now`` (call it n), however long the
visit then waits for the fire mask.

* An armed entry gets deadline = n + TIMEOUT and valid = 1, and its arm bit
  is cleared.
* Otherwise, a valid entry with (n - deadline) mod 2^15 < 2^14 has expired.
  It is made invalid and its QP joins the 16-bit fire mask.

The write clears only the arm bits that the read used, so an arm bit set
after the read, including one set in the row's write cycle, survives to the
next visit. Because a QP is armed only while no timer event is owed to it
(section *Timer events*), an armed entry is never valid when it is visited.
The fire mask issues one timer event a cycle into the timer event queue
while the queue accepts it, and the scan waits while the mask is not empty.

Let T be TIMEOUT ticks. A QP that stops making progress is retransmitted by
the timer no sooner than T after its last progress and no later than 2T plus
four sweeps (512 clk cycles), not counting time that the scan or the timer
event waits for the queue. Each arming can wait up to one sweep to be taken
and up to one sweep to be seen expired, and a timer event that finds
progress set only re-arms. A send to an idle QP counts as progress here: the
timer is armed by it, or the timer event still owed finds progress set and
re-arms. Because ``now`` runs freely, a deadline can fall up to one tick
early.

The expiry test looks back 2^14 ticks, so TIMEOUT must not exceed 16,384. A
larger value expires at the first visit after arming. For the same reason, a
row that the scan does not visit within 2^14 ticks after one of its deadlines,
because the scan was held, sees that deadline as pending again. The timeout
is then delayed by up to 2^14 ticks but not lost.

Event intake
============

Three sources compete for I1: the ACK source (port register, then the ACK
FIFO with its head and spare registers), the send source (port and a skid
buffer of three slots) and the timer event queues, which hold timer events
and continuations. A source's head event is eligible in a cycle when all of
the following hold.

* Its bank rule allows it. An event for a different QP of the same bank as
  the event issued in the previous cycle is not eligible.
* Every output queue that the event may write has a free credit.
* An event that can post a continuation (NAK, SACK, FATAL_NAK or timer
  event) can reserve a free entry of the continuation queue. An RTX
  continuation keeps its own entry.
* A send does not wait in the order table, and an ACK event is not held by
  a send of its QP accepted at or before it, as *Order table* states.
* For the port sources, CONTROL.enable is 1.

Among the eligible sources one issues each cycle. The timer event queues
present their continuations and their timer events as two requesters, so
priority rotates over four: sends, ACK events, continuations and timer
events. The turn belongs to the first eligible requester from the rotation's
position, so a send that the order table stops in its lookup cycle, or a
head that the tie-break below holds back, gives the turn up. When the
requester with the turn would be held by the bank rule, another requester
that the rule allows issues and the held one keeps its turn. An event of
another bank is preferred, because it frees the held requester for the next
cycle. The held requester is passed over at most once, which a pass-over
mark records, so a stream of events for one QP cannot starve it. In the cycle after it was passed over, while it
is still held, only an event of another bank may issue. Such an event is not
a second pass-over, and the held requester is free of the bank rule in the
next cycle. The pass-over mark is cleared in any cycle in which nothing
issues or the requester with the turn is clear, so a requester can be passed
over again after such a cycle. Otherwise a cycle is empty only when no
source has an eligible event. For example, with sends for banks 0,
1, 2, 3 and ACKs for other QPs in the same bank order, a plain rotation holds
each ACK behind the send to its bank and issues two events in three cycles.
The rule above issues the next send in place of the held ACK and the ACK in
the following cycle, which sustains one event a cycle.

A send head and an ACK head for different QPs of one bank, both eligible and
clear, hold each other for a cycle, whichever issues. The source whose next
event is for another bank then goes first, because that event fills the next
cycle and frees the other head. Failing that, a source whose next event
repeats its QP goes first, which fills the next cycle only. When both next
events are for another bank, or neither source goes first by these rules,
the rotation decides. The next event of the send source is the second skid
slot, counted only when it was accepted before the current cycle and does not
wait in the order table. The next event of the ACK source is the first word
in the FIFO's spare registers behind its head. An ACK event still in the
port register or in the register file is not counted. This tie-break does
not apply while the pass-over mark is set, and a head that it has held back
once is not held back again before it issues, so that a stream of sends to
one QP cannot starve an ACK of its bank. The arbitration model shows that a
requester waits at most five cycles while it holds the turn, counted from
the first cycle in which it is eligible. A send's lookup cycle in which the
order table stops it comes before that count.

The third skid slot keeps the next send in view in the cycle after a take,
because ``send_req_ready`` is registered and reopens the port only in that
cycle. The tie-break likewise takes its inputs from registers, the two
heads, the second skid slot and the word behind the FIFO head.

Nothing issues before both the context sweep and the deadline sweep have
finished. With CONTROL.enable at 0, ``send_req_ready`` and ``ack_ready``
stay low and ACKs already accepted wait, while timer events and
continuations are still processed.

Order table
-----------

The order table keeps a send behind the ACK events accepted before it that
may concern its QP, and the skid keeps an ACK event behind the sends of its
QP accepted before it. Together they give the order stated in *Order*.

The ACK source numbers each event with an 8-bit sequence number as it leaves
the port register, at edge a+1 for an event accepted at edge a. The table has
64 entries, selected by QP bits 5:0 XOR bits 9:6, so each entry serves 16
QPs spread over the four banks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - state
     - contents
   * - entry pending bit
     - set at edge a+1 for an ACK event of the entry accepted at edge a.
       Cleared when the entry's newest event issues, unless another event of
       the entry enters in the same cycle.
   * - entry sequence number
     - number of the newest ACK event of the entry, written at edge a+1
   * - slot wait bit and number
     - the entry's pending bit and number read at the lookup. The bit clears
       when the event with that number issues.
   * - slot boundary
     - number that the next ACK event will receive at the lookup, so the
       first ACK event accepted at or after the send's own handshake
   * - no-pending flag
     - no entry pending after the edge, loaded from the pending vector as it
       will stand: an ACK event in the port register counts as pending, and
       an entry whose event issues counts as clear only when that event was
       the entry's newest. 1 after reset.

The ACK source holds at most 64 accepted events that have not issued, in
the port register, the FIFO's head and spares and its register file
together, because ``ack_ready`` is computed from that count. A number is
compared only while its pending bit is set, and 256 numbers against at most
64 events in flight never alias.

The table is read once a cycle, for the send accepted in the previous cycle,
which is that send's lookup cycle. The result is registered in the send's
skid slot, so the table read stays off the arbitration path. The lookup
names the newest ACK event of the entry accepted before the send's
handshake edge, and an ACK event that issues in the lookup cycle counts as
gone. A send whose entry was pending is eligible from the cycle after that
event issues, which the slot's registered wait bit tells. ACK events
accepted later never hold it, so a stream of ACK events to its entry cannot
starve it. In the lookup cycle itself a send at the head of the skid is
eligible only when the no-pending flag is 1.

An ACK event at the head of the ACK source is not eligible while a skid slot
past its lookup cycle holds a send for the same QP (all 10 bits) whose
boundary is at or before the ACK event's number. An ACK event accepted at the
same edge as a send therefore follows it.

A send that finds another entry pending loses only its lookup cycle and
reaches its grant in 6 cycles. A send whose own entry holds an older ACK
event issues in the cycle after that event at the earliest, so its grant
comes 5 cycles after the event's issue edge or later. That is 6 cycles when
the event issues in the send's lookup cycle, and 7 when the bank rule holds
the event for a cycle, at the limit and with no reserve cycle left. An
untaken ACK event in the send's own entry is contention for the order table,
and the requirement's 7 cycles hold without it. With it the wait has no
bound of its own. An ACK event of the entry that waits for output credit, a
NAK while ``rtx_ready`` is low and the retransmit credit is spent for
example, holds a send for any of the entry's 16 QPs for as long as the
packet builder stalls, and 64 such events that cover the 64 entries hold
every send. This coupling of grant latency to the retransmit port through a
shared entry is a known weakness of the 64-entry table. An exact match for
each QP would remove it at a far larger area.

Timer event queues
------------------

Timer events and continuations wait in two register queues of the intake.
The fire mask stays in the timer scan and passes its timer events, through
one register, one a cycle into a queue of two entries while that queue has
room. Continuations posted at G2 enter a queue of eight entries, which are
also the reservations. Each of the eight is free, queued (a continuation
waiting for I1) or reserved (held by an event between I1 and G2). A NAK,
SACK, FATAL_NAK or timer event reserves a free entry when it issues. An RTX
continuation that issues keeps its own entry as its reservation, and a
FATAL continuation frees its entry. At G2 the reservation is either released or, when the event
posts a continuation, turned into the queued continuation. At most six events
lie between I1 and G2, so at most six entries are reserved at a time.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - queue
     - entries
     - holds
   * - fire mask, in the timer scan
     - 16 QPs
     - expired entries of one deadline row
   * - timer event queue
     - 2
     - timer events, which hold no reservation while they wait
   * - continuation queue
     - 8
     - queued continuations and reservations together

This cannot deadlock. A queued continuation never needs a second entry, so
the oldest one can issue whenever the output queues have credit, and every
issued event frees or converts its entry within six cycles. A waiting timer
event holds no entry, so timer events that wait while ``rtx_ready`` is low
cannot take the entries that ACK and continuation processing needs (DR-12).

Output queues and flow-through paths
------------------------------------

The ACK FIFO and the retransmit FIFO are register-file macros whose write and
read take two cycles. Each is passed by a register path while it is empty and
its consumer is ready. An ACK enters the FIFO only when I1 does not take it,
and a command enters the retransmit FIFO only when the rtx port register is
full. The grant and completion queues, built from registers, are passed in
the same way. Once a queue holds an entry, new items go behind it, so order
is kept. The pipeline table counts these paths, and without them the ACK path
would take 12 cycles.

An event issues only when each output queue it may write has room reserved
for it. This is what lets every stage after I1 run without a stall.

Register-ring node
==================

Ring flits are 32 bits with a valid bit, one each ring_clk cycle. A packet
is a header flit and a data flit in consecutive cycles. The header format and
the response statuses are given in *Telde-RTX interface*, section *Ring
flits*.

After ring reset the node is unnumbered. On an ENUM packet every node,
numbered or not, takes the header's node number N as its own and forwards the
ENUM with N+1, so a second ENUM numbers the ring in the same way and the two
engines differ in nothing but their position on the ring.

A READ or WRITE whose node number equals that of a numbered node is taken off
the ring, and the node's output shows no valid flit in those two cycles
unless it inserts its own. If no access is pending, the node starts the
access into the clk domain and later answers with READ_RESP or WRITE_RESP,
carrying its node number, the status and the address in the header and the
read data or the echoed write data in the data flit. If an access is pending,
the node answers BUSY with data 0, for the ring master to retry. The node
keeps at most one pending access and one queued BUSY response, and an access
that finds both taken is dropped without a response. Every other packet is
forwarded with one ring_clk cycle of delay.

The ring never waits. A register-insertion buffer of two flits delays the
passing traffic while the node sends its own two flits, and empties in later
empty slots.

The node reaches the clk-domain registers by a four-phase request and
acknowledge handshake. The request fields (write flag, address and write
data) are held in ring-domain registers while the request is high, the
request and acknowledge levels cross through ``sync_2ff`` each way, and the
read data and status are captured in clk-domain registers held while the
acknowledge is high. Each side also receives the other domain's reset
through a ``sync_2ff``. While the other side is in reset, and in the cycle it
leaves it, a side drops its handshake state, and a pending access then ends
with status ERROR. A configuration write takes effect for events that reach X,
and scan visits made, from the third clk cycle after the clk-domain write.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``clk``
     - 1.2048 ns (830 MHz)
     - 36 ps, 8 ps
     - every unit except the ring side of the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 300 ps, 8 ps
     - ring side of the ring node, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.2048 ns, ``ring_clk`` at 10 ns, asynchronous
   * - ``shift``
     - 1
     - free
     - ``clk`` at 10 ns, and ``clock_mux`` clocks the ring-domain registers
       from ``clk``

In ``func`` the paths between the two domains are synchronizer crossings,
bounded by a maximum delay of 1.2 ns with hold not checked. In
``shift`` every register runs on ``clk``, so all 24 chains shift on one clock
without lockup latches. ``scan_en`` is left free in that mode so that both
the shift paths and the capture paths are timed at 10 ns, hold included.
Capture paths between ring-domain and core registers are synchronous under
``test_mode`` and are timed only in this mode, because ``func`` treats them
as asynchronous.

Resets
======

Each domain has its own active-low reset, ``rst_n`` for clk and
``ring_rst_n`` for ring_clk. Either may change at any time. Each is
synchronized to its clock by two flip-flops and then used as a synchronous
reset, because the ASAP7 scan flip-flops have no asynchronous reset. A reset
therefore acts only while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clk domain
     - ring domain
   * - ``rst_n`` alone
     - Every register is cleared. The init sweep sets every QP to CLOSED,
       configuration registers return to their reset values and counters
       to 0.
     - The node keeps its node number and forwards traffic. A pending
       access, and an access that arrives during the reset, ends with status
       ERROR. An access that the clk side completed before ``rst_n`` acted
       there may still be answered with its own status.
   * - ``ring_rst_n`` alone
     - Untouched. State and configuration are kept and events continue.
     - The node becomes unnumbered with nothing pending and
       ``ring_out_valid`` low. A pending access gets no response.
   * - both
     - as for ``rst_n`` alone
     - as for ``ring_rst_n`` alone

Each reset must be held low for at least 4 ring_clk periods (40 ns) and at
least 8 clk cycles, whichever is longer. The ring_clk figure lets the other
side's two-flop synchronizer see the reset with a period to spare, and the
clk figure covers the clk-side synchronizers in the same way.

After ``rst_n`` rises, the init sweep writes zero into all 256 rows of the
context, bitmap and work-request macros of the four banks in parallel, and
clears the 64 deadline rows at the same time. The sweep takes 256 clk cycles.
``send_req_ready`` and ``ack_ready`` stay low from the reset until the sweep
ends. Both are masked by the synchronized reset after their registers,
because those registers clear only at the edge after the reset acts, and a
word taken at that edge would enter logic in reset. ``rst_n`` discards every
accepted event and every output word not yet transferred. The edges at which
the ports still work are given in *Telde-RTX interface*, section *Reset seen
at the ports*.

Clock gating
============

Each register group with a common enable is clocked through a ``clock_gate``
(the kit's ICGx1 cell). The groups are each bank's address registers, the
write buffer, the I1, C, X, W1, G1 and G2 registers, the timer row
register and the configuration registers. The scan enable of every gate is
tied to ``scan_en``, so every gated register shifts.

Scan
====

The design has about 8,500 flip-flops in 24 full-scan chains of about 350
flip-flops each. The longest chain is at most 5% longer than the shortest.
The chains are stitched after placement by the project's own script, in order
of location, because the flow's scan replacement does not work with the
ASAP7 library. SDFH has only a QN output, so every chain inverts at each
flip-flop, and the shift test accounts for the parity of each chain.
``scan_out`` is tied low in the RTL and driven by the chains after stitching.

Floorplan
=========

The design is flat. A partition would cut the context loop or the 512-bit
bank buses, and 50,000 cells with 16 macros fit one flat run.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - area (um2)
   * - 8 x fakeram_256x128 (16.72 x 84.0 um)
     - 11,236
   * - 4 x fakeram7_256x256 (33.25 x 84.0 um)
     - 11,172
   * - 1 x fakeram7_64x256 (33.25 x 46.8 um)
     - 1,556
   * - 3 x fakeregfile_64x64 (8.36 x 28.0 um)
     - 702
   * - standard cells, estimate (8,500 scan flip-flops, 35,000 gates)
     - 6,400
   * - total
     - 31,066
   * - core at 53% utilization
     - 58,600

A 3:2 core of 58,600 um2 is 296.5 x 197.7 um, rounded to 297 x 198 um (long
side east-west), which gives 52.8% utilization. The figure is derived again
from the first synthesis. Standard-cell rows are 0.27 um high.

Every fakeram pin lies on the macro's west edge on M4, or on its east edge
when the macro is mirrored, and the macros block M1 to M4. Every pin edge
therefore faces a channel, and buses cross the macros on M5 to M7.

* Banks 0 and 1 form a row flush with the north core edge, and banks 2 and 3
  a row flush with the south edge, both at the east end. Each row is ordered
  WR0 (mirrored), channel, CTX0, BMP0 (mirrored), channel, CTX1, BMP1
  (mirrored), channel, WR1, with channels of at least 15 um. A row is
  133.4 um of macros and 45 um of channels, 178.4 um in all, so it spans
  from about x = 119 um to the east edge.
* The band between the rows is 198 - 2 x 84 = 30 um high. It holds the bank
  multiplexers and the write-bus drivers and carries the ACK path from the
  east pins.
* The west region, up to about x = 119 um, holds intake, X, regeneration,
  the output queues, the timer and the ring node. The deadline macro is flush
  with the north edge there, with its pins facing the logic. The retransmit
  FIFO is placed by the rtx pins and the ACK FIFO beside intake.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - from north to south: send request, grant, completion, retransmit
   * - east
     - ACK event, in the middle of the edge between the macro rows
   * - south
     - ring, resets and test, west of the macro row
   * - south-west corner
     - ``clk``

Clock tree
==========

A scripted trunk on M6 and M7, at double width and spacing, runs from the
``clk`` pin to two tap points: the register centroid of the west region and
the bank band. Clock-tree synthesis builds balanced leaves below them from
LVT and RVT buffers and inverters only. The macro clock pins hang on the
register tree rather than a tree of their own.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - insertion delay share
     - ps
   * - clock port driver (BUFx2_ASAP7_75t_R) into the first trunk buffer
     - 31
   * - trunk, at about 0.35 ps a micrometre
     - 120
   * - clock gate
     - 40
   * - leaves, at most three buffer levels under a gate
     - 160
   * - sum
     - 351
   * - limit
     - 350

The shares add to 1 ps above the limit, so at least one of them must come in
under its share. The measured insertion delay is held to 350 ps. Skew is at
most 80 ps over all sinks, macro clock pins included. No macro clock is
offset on purpose. The macros' input hold of 50 ps, 55 ps with the 10%
derate for a typical-only view, is met with delay cells on the shared write
and address nets, about two a net at the FF corner.

The flow builds the trunk by script, as *Telde-RTX flow* describes, at
double spacing and the minimum width, because double width is not drawable
on M6 and M7 in this kit (its width table and the deck's rule M6.W.3): a root
buffer at the pin, a split point at equal wire length from the two taps, and
one trunk buffer for each tap. Below the taps every register sits under one
node, a clock gate or a group buffer over at most 100 ungated registers, and
the tree builder builds only below the taps and the nodes. Nodes whose
registers are clocked early get delay buffers ahead of them until all lie
within 20 ps of the latest.

The budget above gives the trunk 120 ps and puts the gates right below the
taps. A tap cannot drive the hundred or so nodes of its region directly, and
the tree builder puts four buffer levels (about 125 ps at SS) between each
tap and its nodes, a share the budget does not hold. The trials of the trunk
(run record cts-3) met the skew limit at both corners on placement estimates
and missed insertion at SS by about 130 ps; the figures of the latest full
run stand in the README.

Power grid
==========

Followpin rails run on M1 and M2. Straps on M5 and M6 cover the core and the
macros, whose power pins are M4 stripes. A mesh on M8 and M9 carries the
supply, and the block's power pins are on M9. Signals stay on M1 to M7.

Static IR drop is limited to 2.5% on each rail. The analysis uses the macro
powers below, which are estimates, and about 60 mW of logic at the typical
corner. The total of about 89 mW draws about 128 mA at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - macro
     - mW each
     - count
     - mW
   * - fakeram7_256x256
     - 3.0
     - 4
     - 12.0
   * - fakeram_256x128
     - 1.8
     - 8
     - 14.4
   * - fakeram7_64x256
     - 1.2
     - 1
     - 1.2
   * - fakeregfile_64x64
     - 0.6
     - 3
     - 1.8
   * - total
     -
     -
     - 29.4

Timing budgets
==============

All figures are at SS. Those that include macro timing rest on abstract,
typical-only SRAM models with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - path
     - budget
   * - X to X (the loop)
     - about 865 ps of logic and wire, at most 22 SLVT levels, as derived
       under *The context loop*
   * - macro read to C
     - 218 ps clock-to-Q, 22 ps derate, about 110 ps of wire over 260 um,
       80 ps of multiplexer and bypass, 20 ps setup, about 450 ps in all
       (estimate)
   * - result to macro
     - clock-to-Q, wire and 55 ps setup, about 220 ps (estimate). Hold needs
       55 + 8 ps, met with about two delay cells a net at FF.
   * - ports
     - registered at the pin on both sides. The largest budget outside
       (600 ps on the east edge) leaves about 569 ps inside.
   * - clock domain crossings
     - at most 1.2 ns maximum delay

The setup slack must be at least 120 ps after placement, 70 ps after
clock-tree synthesis, 35 ps after global routing and zero at sign-off.

Model checking
==============

The ACK, NAK and SACK protocol and the context pipeline with its bank
schedule are model-checked. The models, what they check and what they leave
out are described in *Murphi models*.

Measured
========

The figures from synthesis, placement, clock-tree synthesis, routing and
sign-off are added by the implementation runs and recorded in the run
records. This specification gives only the planned values.

RTL freeze
==========

The RTL is frozen at commit 23269bc. A later change to rtl/ needs a reason
from a run report, a review or a failing test, and is listed here with it.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The bank macros' write data and write row are chosen by whether the
       W1 write is for that bank, without the issue decision. A bank that is
       read ignores both.
     - Sign-off of run route-2 at SS: -158 ps from the intake's issue
       registers into the bank macros' write data.
   * - The spare registers of the ACK and retransmit queues are written at a
       write pointer and read at a read pointer, and the consumer's ready
       selects only the head register's load and the pointers.
     - Global route of run route-2: -60.5 ps from ``rtx_ready``, which
       reached about 200 flip-flop inputs.
   * - A SACK range applies only when F is before next and L+1 is after
       base (DR-17).
     - Bench case ``half_space_sack``: a range half the PSN space from the
       window set every bit of the window.
   * - X registers only the completion's status, count and the one-hot
       slot of its newest WR record. The completion word, with that
       record's WR id, is formed in W1 and enters the completion queue a
       cycle later, and the queue and its credits grow from 6 to 7 entries
       to keep the credit round trip.
     - Sign-off of run signoff-2 at SS: the worst endpoints were
       ``u_pipe.x_cpl_data``, -147.6 ps after the ECO, 24 to 37 levels
       against the 22 of the loop (RV-4, RV-7).
   * - The send skid has three slots and the order table 64 entries. A
       requester held by the bank rule prefers a freeing event, and after
       a pass-over only a freeing event may issue, where the cycle was
       empty before. Colliding send and ACK heads are ordered by their next
       events, each head held back at most once, and ``regfile_fifo``
       gives the word behind its head (DR-18, DR-19).
     - The locked goal ``bench_event_rate_permille`` is 1,000 and commit
       c1063f9 gave 991. Run rate-1 traced its 22 idle cycles to two
       classes: 12 in which a passed-over send was still held while an ACK
       was clear, and 10 in which the skid held one send, the next send was
       not yet in view and the ACK head was held behind the send just
       issued. Run rate-2 measures 1,000.
   * - In the cycle of its order table lookup a send is eligible only
       while no table entry is pending. Otherwise it issues from the next
       cycle at the earliest, and its grant takes 6 cycles, or 7 when it
       waits for an ACK event of its own entry that the bank rule holds a
       cycle, against the limit of 7.
     - Placement of run rate-2: -140.9 ps against the 120 ps margin, with
       the intake's worst path at -77.7 ps over 32 levels from
       ``send_slot_fresh`` through the table read into the arbitration.
   * - The no-pending flag masks the pending vector with the bit of the
       taken entry instead of indexing it. Its function, given under
       *Order table*, is unchanged.
     - The four-state reset check of run signoff-7: the index comes from
       the ACK queue's head word, unknown before the first ACK, so the flag
       and then ``send_req_ready``, ``grant_valid`` and ``cpl_valid`` were
       unknown after reset in simulation.
   * - ``send_req_ready`` and ``ack_ready`` are masked by the synchronized
       reset after their registers.
     - Directed case ``reset_mid_traffic``: both ports took a word at the
       third clk edge after ``rst_n`` fell, with the logic behind them in
       reset, because their registers clear only at that edge (DR-27).
   * - The context word holds timer pending, and a send to an idle QP arms
       the timer only while no timer event is owed to it. The timer scan
       judges each row against ``now`` as taken in the row's read cycle
       (DR-31).
     - Bench cases ``timer_hold`` and ``timer_rearm``: a timer run of a
       packet sent 532 cycles earlier, 728 cycles after the QP's last
       progress, and at a retry limit of 0 a RETRY_LIMIT completion 14
       cycles after a send to a QP that the peer had acknowledged in full.
