=============
Design review
=============

The plan was checked against the requirements by working concrete cases
through it and recomputing its budgets. Only faults shown by a failing case
are kept. Each fault changed the plan, and
*Telde-RTX specification* holds the result. DR-1 to DR-11 come from that
review. DR-12 to DR-16 were found in later work on the plan, DR-17 in
the bench after RTL freeze, and DR-18 and DR-19 in the trace of the
workload's idle issue cycles and in the arbitration model of its fix.
DR-20 to DR-30 come from a review of the intake change of release 1.1 by a
reviewer with no part in it, from the requirements and the specification
alone. Each of its high and medium findings was then settled against the
RTL with directed cases at the ports (``make intake-cases``). Only DR-27
changed the RTL. The others changed the specification, DR-22 leaves a known
weakness, and DR-26 and DR-29 rest on reading the RTL. DR-31 was found in
traces of the timer after release 1.3. RV-1 to RV-7 come
from the review of the plan's revision after the first full runs, and CR-1
to CR-7 from a review of the detailed design of that revision (the completion word in W1, the SLVT cones
and the clock distribution) by working cases in tree trials. The review
found no fault in the completion word (every completing case with the head
anywhere, the credits of the seven-entry queue, the RV-4 case) or in the
SLVT cones. They are kept in the same form. The status names the
commit at which the covering bench run passed, or says that the covering test
or run has not been run yet (planned).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 22 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - QPs 0, 4, 8, 12, 16 (all bank 0) in consecutive cycles. Bank 0 is read
       every cycle, the buffered write for QP 0 never drains and QP 4's
       result overwrites it. With QPs 0, 4, 1, 2, 0 the second QP 0 skips
       its read for a buffered word that is replaced before it reaches C.
     - high
     - same-bank hold at I1, read skipped only on a match among the three
       previous issues and served from X or from a copy that C loads from X or W1, buffer word taken at C
       when it holds the row
     - pipeline model. Bench cases 0, 4, 8, 12, 16 and 0, 4, 1, 2, 0 and
       0, 1, 4, 2, 0.
     - passed at 9ea7f02 (test=hazard)
   * - DR-2
     - A send then an ACK for QP 0, then QP 1 and QP 4. The ACK's buffered
       write replaces the send's with its own enables, and the WR record is
       never written.
     - medium
     - a replacing write ORs the write enables
     - pipeline model. Bench case of that sequence, then QP 0 read from
       memory.
     - passed at 9ea7f02 (test=hazard)
   * - DR-3
     - NAKs for 64 or 256 QPs, each with four WRs and its first packet lost,
       sends held valid. Continuations outrun the queue and are dropped, or,
       with simple credits, a queue full of continuations blocks the ACK
       source.
     - high
     - ACK, timer and continuation events issue only with a reserved queue
       entry, which a continuation reuses
     - bench NAK burst over many QPs with all sources valid, each lost
       packet resent once. Protocol model deadlock check.
     - passed at 9ea7f02 (test=queue)
   * - DR-4
     - QP 7 sends one packet, ACKed within T. The timer then retransmits a
       PSN that was never sent and counts retries until the QP fails. A QP
       that recovers many times also reaches the limit.
     - medium
     - timer event on an idle or not open QP only clears progress, without
       re-arming. Base advance clears the retry count.
     - bench cases of an idle QP over several timeouts and of a QP that
       recovers more often than the retry limit
     - passed at 9ea7f02 (test=timer)
   * - DR-5
     - WR A holds PSNs 100 to 107, WR B 108 to 115, base 100, fatal NAK
       for 110. A completes DONE and B FATAL, but one event has one
       completion status.
     - medium
     - the fatal NAK completes the acknowledged WRs, and a continuation puts
       the QP in error and completes the rest
     - bench case of that sequence
     - passed at 9ea7f02 (test=protocol)
   * - DR-6
     - A toggle handshake with one domain reset alone. ``rst_n`` replays the
       last request or reports a write as done, and ``ring_rst_n`` lets the
       clk side access address 0.
     - medium
     - four-phase handshake. Each side sees the other's reset, drops its
       state and ends a pending access with ERROR.
     - bench runs of each reset alone and both together, at minimum length,
       in each cycle of an access, from a random state
     - test=reset_core and test=reset_both pass at 9ea7f02, test=reset_ring fails (bench limit)
   * - DR-7
     - Accesses to the node every two ring cycles against a handshake of
       about three. The ring cannot wait, so an access is lost or
       overwritten.
     - medium
     - one pending access, later arrivals answered BUSY
     - bench case of back-to-back accesses to the node
     - passed at 9ea7f02 (test=ring)
   * - DR-8
     - The first context loop (bypass, base decoder, range merge,
       trailing-ones prefix, wrap combine, encoder, select) counts to about
       918 ps in SLVT against about 995 ps at placement. The OCV allowance
       was too small.
     - high
     - at most 22 SLVT levels, base carried as a thermometer, upper base
       bits carry-selected, WR retirement from the scan mask
     - placed timing at SS, loop path reported by stage, 120 ps margin met
     - placed, loop path not yet reported by stage
   * - DR-9
     - The clock port driver adds about 31 ps, so 31 + 120 + 40 + 190 =
       381 ps of insertion delay against 350.
     - medium
     - leaves held to 160 ps, at most three buffer levels under a gate
     - insertion and skew check on the clock-tree run
     - planned (clock tree not built)
   * - DR-10
     - Macro clocks 50 ps early leave 30 ps of the 80 ps skew for 8,500
       registers, and the offset shrinks to about 31 ps at FF where it is
       needed.
     - medium
     - no deliberate offset. Skew over all sinks including macro pins, macro
       hold met with delay cells.
     - skew check over all sinks at SS and FF, hold-cell count in the run
       record
     - planned (clock tree not built)
   * - DR-11
     - Each register-file FIFO costs two cycles, so ACK to retransmit takes
       12 cycles against 11. The grant queue leaves no reserve stage.
     - medium
     - every FIFO and output queue passed by a register path while empty
     - goals ``bench_ack_to_rtx_cycles`` and ``bench_send_to_grant_cycles``,
       bench case that fills and drains both FIFOs
     - passed at 9ea7f02 (test=queue, test=workload)
   * - DR-12
     - All 22 queue entries hold timer events while ``rtx_ready`` is low.
       Each needs a second free entry to issue, and nothing in flight can
       free one, so ACK and timeout processing stop for good.
     - high
     - an event leaving the queue keeps its entry as its reservation until
       G2, and the fire mask loads only free entries
     - pipeline model, bench run ``test=queue``
     - passed at 9ea7f02 (test=queue); model passes
   * - DR-13
     - Base 126, next 140, ACK for 130 clears bits 126, 127, 0 and 1. Old
       thermometer AND NOT cleared is empty, but base 130 needs bits 2 to
       127. An ACK for 134 in the next cycle takes the wrong mask through
       the bypass.
     - high
     - old OR NOT cleared when the scan clears bit W-1, else old AND NOT
       cleared, within the loop budget
     - bench run ``test=wrap``
     - passed at 9ea7f02 (test=wrap)
   * - DR-14
     - Sends for banks 0, 1, 2, 3 and ACKs for other QPs in the same bank
       order. Round robin holds each ACK behind the send to its bank, giving
       two events in three cycles (667 permille).
     - medium
     - bank-aware arbitration issues an eligible event from another source
       and gives the held source priority next
     - aligned phase of ``test=workload`` (``FIGURE event_rate_permille``)
     - passed at 9ea7f02 (test=workload, 1,006 permille)
   * - DR-15
     - Depth 96: PSN 0xFFFFC0 and PSN 0 both map to bit 0. A SACK for 0 to
       5 sets the bits of lost packets 0xFFFFC0 to 0xFFFFC5 and base passes
       them.
     - medium
     - ``WINDOW_DEPTH`` 64 or 128 only, checked at elaboration
     - elaboration check, ``test=wrap``. The protocol model shows the
       aliasing at a depth that does not divide 2^24.
     - elaboration check in the RTL; test=wrap passed at 9ea7f02
   * - DR-16
     - In capture, ``test_mode`` is 1 and ``scan_en`` 0, and the ring
       registers run on ``clk``. Paths between ring and core registers are
       synchronous but ``func`` treats them as asynchronous and ``shift``
       held ``scan_en`` at 1, so no mode timed them.
     - medium
     - ``shift`` holds only ``test_mode`` at 1 and leaves ``scan_en`` free,
       so shift and capture paths are both timed at 10 ns, hold included
     - shift-mode timing of the sign-off run
     - planned (shift-mode timing needs the routed design)
   * - DR-17
     - Base 0x40, next 0x48, SACK for 0x800046 to 0x800047. The range lies
       half the PSN space away and covers no PSN of the window, but the
       RTL took F as at or before base and L+1 as at or after next, clipped
       the range to the whole window and retired the WR.
     - medium
     - the range applies only when F is before next and L+1 is after base,
       from compares that X already has. The specification states the rule
       by the range's ends, which equals the per-PSN rule for every range of
       at most 2^23 - W PSNs and sets no bit that a longer range does not
       name
     - bench cases ``half_space_sack`` and three edge cases in ``test=wrap``
     - passed at the commit that adds the fix (test=wrap); not yet through
       the flow
   * - DR-18
     - Pair phase of ``test=workload``: the ACK for QP 10 issues and the
       send for QP 14 (bank 2) is passed over. In the next cycle the send
       is still held and the rule leaves the cycle empty, although the ACK
       for QP 12 (bank 0) is clear. In the aligned phase the skid holds one
       send, its successor is not yet accepted, and the ACK head waits
       behind the send just issued. 22 idle cycles in 2,670, so 991
       permille against the goal of 1,000.
     - medium
     - after a pass-over only an event of another bank or of the held QP
       may issue, in place of the empty cycle. Colliding send and ACK
       heads are ordered by their next events. A three-slot send skid and
       a 64-entry order table
     - arbitration model (``arbiter``, ``arbiter_empty_pass``). Sustained
       phases of ``test=workload`` (``FIGURE event_rate_permille``)
     - 1,000 permille and the bench list passed with the change (run
       rate-2). Its first placement missed the 120 ps margin (-140.9 ps),
       and with the order wait taken from registers it gave +121.8 ps
       (run rate-2)
   * - DR-19
     - The tie-break of DR-18 as first written. The ACK for QP 4 holds the
       turn and sends for QP 0 (bank 0) follow one another. The send goes
       first because its next event repeats its QP, the ACK is then held
       behind it and passed over for the next send to QP 0, the following
       cycle is empty, and the tie-break applies again. The ACK never
       issues.
     - high
     - a head that the tie-break has held back is not held back again
       before it issues
     - arbitration model, whose requester with the turn waits at most five
       cycles (counterexample run ``arbiter_tie_break``)
     - model passes (run rate-2); no bench case yet
   * - DR-20
     - QP 5 is OPEN with WR 0x11 (PSNs 100 to 107) and ``grant_ready`` is
       low with the grant queue full. A CLOSE for QP 5 waits in the skid,
       and an ACK for QP 5 with P = 108 accepted four cycles later could
       issue first and complete the WR DONE in place of FLUSHED. The
       specification promised handshake order beyond 3 cycles but gave no
       rule that keeps an ACK behind an older send of its QP.
     - high
     - none in the RTL, which already holds an ACK event at the head while
       the skid holds an older send for its QP. The specification states
       that rule and now gives handshake order at any distance, the send
       first at the same edge.
     - intake case ``ack_after_send`` (FLUSHED, then the ACK ignored). The
       variant with every output ready is not simulated.
     - passed at 802ec44 (``make intake-cases``)
   * - DR-21
     - ACKs for QPs 0 and 65 (both in entry 0) every cycle and a SEND for
       QP 0 accepted at edge 5. A send that waits until its entry is clear
       finds entry 0 pending at every edge and is never granted.
     - high
     - none in the RTL, where a send waits only for the newest ACK event
       of its entry accepted before it. The specification states the
       table's contents and this rule.
     - intake case ``send_in_ack_stream`` (160 ACK events in 160 cycles,
       SENDs for QPs 0 and 130 granted after 6 and 7 cycles)
     - passed at 802ec44 (``make intake-cases``)
   * - DR-22
     - An ACK for QP 65 (entry 0, bank 1) accepted at edge -1 is held a
       cycle by the bank rule, and a SEND for QP 0 (entry 0) accepted at
       edge 0 is granted after 7 cycles, where the specification said 6.
       Second case: a NAK for QP 65 waits at the ACK head with
       ``rtx_ready`` low and the retransmit credit spent. A SEND for QP 0,
       with its bank idle and the grant port ready, is granted only after
       ``rtx_ready`` rises.
     - high
     - specification: 6 cycles in the plain case and 7 when the ACK is held
       a cycle, with no cycle in reserve. An untaken ACK event in the
       send's own entry is contention for the order table, and while it
       waits for output credit the send's wait has no bound. The RTL is not
       changed, and the coupling stands as a known weakness. An exact wait
       for each QP would remove it at far larger area.
     - intake cases ``entry_wait_bank_held`` (6 and 7 cycles) and
       ``entry_wait_nak_stall``, which holds the second case to the limit of
       7
     - ``entry_wait_bank_held`` passed at 802ec44. ``entry_wait_nak_stall``
       fails there (grant after 65 cycles, set by when ``rtx_ready`` rose)
       and stays in as a listed miss.
   * - DR-23
     - An ACK for QP 65 (entry 0) issues in the lookup cycle of a SEND for
       QP 0. The specification did not say whether that ACK still counts
       or how a waiting send learns that it may go, and its readings gave
       6 cycles, 7 cycles, or no grant until another ACK of entry 0 came.
     - medium
     - specification: an ACK event that issues in the lookup cycle counts
       as gone, and a waiting send is eligible from the cycle after its
       recorded ACK event issues, from the slot's registered wait bit. RTL
       unchanged.
     - plain part of ``entry_wait_bank_held`` (6 cycles). Alternating ACKs
       and SENDs for one QP are not simulated.
     - passed at 802ec44 (``make intake-cases``)
   * - DR-24
     - 64 ACK events for QP 0 held by a full completion queue, the 64th
       advancing base of a full window, then a SEND for QP 0. A 6-bit count
       per entry wraps to zero and the send is refused WINDOW_FULL. A
       sequence number without a pending bit aliases after 65 ACK events
       of other entries and holds a send for an ACK long gone. The
       specification gave neither the capacity nor the entry's contents.
     - medium
     - specification: the ACK source holds at most 64 events not yet
       issued, and an entry is a pending bit and the 8-bit number of its
       newest ACK event, set at edge a+1 for an ACK accepted at edge a and
       cleared when that event issues. RTL unchanged.
     - intake case ``entry_capacity`` (64 ACK events held, GRANTED after the
       64th, no aliasing after 366 ACK events). An ACK accepted just before
       a send is seen by its lookup by reading the RTL, not simulated.
     - passed at 802ec44 (``make intake-cases``)
   * - DR-25
     - A1 and A2 for QP 0 (window full, A2 advances base) held by the
       completion credit. A1 issues at the edge at which a SEND for QP 0 is
       accepted. A no-pending flag that masks the taken entry at every take
       reads clear, and the send issues ahead of A2 with WINDOW_FULL.
     - medium
     - specification: the flag is loaded with the pending vector as it will
       stand after the edge, the taken entry clear only when the taken ACK
       was its newest. RTL unchanged, and the RTL-freeze entry's wording
       corrected.
     - intake case ``flag_after_take`` (GRANTED after A2)
     - passed at 802ec44 (``make intake-cases``)
   * - DR-26
     - A SEND for QP 0 (bank 0) accepted at edge 0, while a send for bank 1,
       an ACK for bank 2, a continuation for bank 3 and a timer event for
       bank 1 issue first by the rotation, is granted at edge 8, or 9 in a
       variant, under the interface's "no other event for the same bank".
       A flushing completion with an entry pending comes after 7 cycles,
       not the 6 stated.
     - medium
     - specification: without contention means no other event eligible at
       I1 between the transfer and the issue and no ACK event in the send's
       entry. The figures with an entry pending are tabulated. RTL
       unchanged.
     - read from the RTL's rotation
     - not simulated
   * - DR-27
     - ``rst_n`` falls between edges 12 and 13 while both ports offer
       words. The ready registers clear only at edge 15, so they stay high
       in the cycle in which the synchronized reset is asserted, and a send
       and an ACK are taken at edge 15 by logic in reset. The interface also
       had the valids low through the whole reset and a grant for every
       accepted send.
     - medium
     - RTL: ``send_req_ready`` and ``ack_ready`` masked by the synchronized
       reset. Specification: words taken at the first two edges after
       ``rst_n`` falls are lost, an output valid can fall at the third edge
       without a transfer, every accepted event and untransferred output
       word is discarded, the readies rise after the 260th edge that samples
       ``rst_n`` high and the first send is granted after 5 cycles.
     - intake case ``reset_mid_traffic``, the four-state reset check
     - failed on the RTL of release 1.1, passed at 802ec44 with the
       four-state check; not yet through the flow
   * - DR-28
     - ACKs for QP 4 at edges 9 and 10 and for QP 8 at 11 to 13 (bank 0),
       and a SEND for QP 0 at edge 10. The send is stopped in its lookup
       cycle, passed over, held back by the tie-break and passed over
       again. Whether it held the turn meanwhile, whether the pass-over
       count restarts, and what "an event of the held QP" meant were open,
       and one reading gave six cycles against the five stated.
     - medium
     - specification: a requester holds the turn only while eligible, the
       pass-over mark clears in a cycle in which nothing issues or the
       requester with the turn is clear, a freeing event is one of another
       bank, and the five cycles count from the first eligible cycle. RTL
       unchanged.
     - intake case ``pass_over`` (five cycles after the lookup cycle, grant
       after 11). The arbitration model has no lookup cycle and was not run
       on this case.
     - passed at 802ec44 (``make intake-cases``)
   * - DR-29
     - The tie-break did not say which head goes first when both next
       events are for another bank or neither qualifies, nor whether an ACK
       in the port register counts as the word behind the FIFO head. Only
       throughput depends on it.
     - low
     - specification: the rotation decides, and the next ACK event is the
       first spare register behind the head, never the port register or
       the register file. RTL unchanged.
     - read from the RTL; sustained phases of ``test=workload``
     - not simulated as a directed case
   * - DR-30
     - Wording. *Parameters* called the 64-entry hashed table one per QP
       and gave no cell count for release 1.1, ``regfile_fifo`` was named
       only in the RTL-freeze table, and *Pipeline* and the interface named
       the pending-ACK condition differently and not by entry.
     - low
     - specification wording. The 58,887 cells of run signoff-8 are given.
     - none needed
     - in the specification
   * - DR-31
     - QP 451 sends one packet, which is ACKed inside T, and sends again
       near the time its old deadline is seen expired. The old deadline's
       timer event finds progress cleared by the send and, at RETRY_LIMIT
       0, puts the QP in ERROR 14 cycles after the send. With the scan held
       by a full timer event queue, a row read before its delayed visit is
       judged at the later ``now``, and a QP of that row ACKed and sent to
       again during the hold gets a timer run 532 cycles after the send.
     - high
     - timer pending in the context: a send to an idle QP arms only while
       no timer event is owed to it and otherwise sets progress. Each row is
       judged against ``now`` as taken in its read cycle.
     - bench cases ``timer_hold`` and ``timer_rearm``, each failing on the
       RTL before the fix; the scoreboard's timer bound
     - passed at 1f2d922 (test=timer_hold, test=timer_rearm), at
       WINDOW_DEPTH 128 and 64; in the bench list they run after
       test=timer
   * - RV-1
     - The trunk drawn at twice the M6 minimum width (0.064 um). The kit's
       deck flags even multiples of the minimum width on M6 (M6.W.3) and
       its width table allows 0.032 um or 0.16 um and more, so the trunk
       of run signoff-2 left 8 DRC markers.
     - high
     - trunk at the minimum width with double spacing on M6 and M7; the
       0.16 um option is to be measured against it at SS, extracted
     - DRC of the next full run; the trunk's delay per 100 um in its
       record
     - planned (run signoff-3)
   * - RV-2
     - The latest register of signoff-2 at SS: about 200 ps from the pin
       to a tap output, 124 ps in the tap's four-level tree, 65 ps of
       delay buffers that balanced every node to the latest, 95 ps in the
       node and its leaves, 484 ps against 350. Two taps over about 100
       nodes each over 120 by 200 um need four levels below them, which
       the budget gave no share.
     - high
     - one buffered branch level from the split to taps of at most about
       16 nodes each, nodes of equal leaf depth, balancing to the mean
       with at most 20 ps of trim
     - the clock-tree script's stage report at SS and FF on the extracted
       database
     - tree trials on the placement of 8d7a6b7 (runs/cts-4.rst); not yet
       in a full run
   * - RV-3
     - The revised insertion lines left no reserve: the measured split
       buffer with its 85 um run took 58.2 ps with one load and a branch
       level adds at least 30.7 ps, so an 80 ps line for the split and
       branch came to 89 to 102 ps and the lines summed to 350 ps.
     - high
     - lines from measured level delays: root 45, trunk 60, split and
       branch 95, tap to nodes 45, node 40, leaves 45, so 330 ps with
       20 ps in reserve, one leaf level under most nodes
     - the stage report of ``scripts/clock_tree.tcl`` (root, split, tap,
       node input, node output, register pin) and the node cluster sizes
       in the tree's record
     - the script reports the stages from 558a2dc; figures in
       runs/cts-4.rst and the run record of signoff-3
   * - RV-4
     - Four WRs outstanding on a QP; an ACK that retires WR0 reaches X on
       edge 5 and a send for the same QP takes its context from the X
       register on edge 6. With retirement registered first in W1, the
       send sees four slots used and is refused.
     - high
     - WR pointers, slot count and QP state stay in the loop's result in
       X; only the completion word (its WR id and format), the retransmit
       command fields and the status counters are formed in W1
     - bench case of an ACK that frees the last slot followed next cycle by
       a send for the same QP; the pipeline model
     - RTL at 8d7a6b7; bench cases ``freed_slot_send`` in test=hazard pass
       (an ACK retiring one or all four WRs, the send issued in the next
       cycle and granted, the completion's WR id and count checked)
   * - RV-5
     - 50 ps of register spread and 5% derate on about 100 ps of unshared
       clock path each side take 60 ps from a path launched late and
       captured early, so a path at 120 ps after placement ends under the
       70 ps margin of the tree stage before any hold cell. Signoff-2 lost
       63 ps there.
     - medium
     - the 50 ps allowed at the tree split into 30 ps of skew between a
       path's registers, 10 ps of clock derate and 10 ps of hold cells;
       the loop's registers under one tap; one tap over the loop's 99 by
       120 um drove its gates at 150 to 206 ps of slew, so the loop's
       registers hang on the taps of one branch buffer instead
     - stage figures after the tree with the loop's launch and capture
       clock arrivals in the run record
     - run signoff-4: after the tree's repair the loop's worst path
       (``bypass_select[3]`` into ``x_cpl_count[1]``) has +108.9 ps with the
       launch clock at 374.1 ps and the capture at 327.5 ps (derated), so
       the loop meets the 70 ps margin; the stage's miss lies in port paths
   * - RV-6
     - A worst path at +35 ps at global route that loses 35 ps at
       extraction meets the stage margins while its two slacks lie 35 ps
       apart, over the 30 ps of the layer-RC requirement. Measured gaps
       were 41.6 and 48.4 ps.
     - medium
     - at most 30 ps allotted to extraction, leaving 5 ps at sign-off
     - the layer-RC comparison of the release's ``make signoff`` run
     - planned
   * - RV-7
     - The worst endpoints of signoff-2 and place-5 were the completion
       data registers of X (``u_pipe.x_cpl_data``), 24 to 37 levels
       against the 22 of the loop, -147.6 ps after the ECO.
     - medium
     - only the recurrence closes in X; the completion's WR id is chosen
       in W1 by a one-hot slot that X registers
     - placed timing at SS with the loop's worst path
     - placement of 8d7a6b7 with the loop's cone in SLVT: +120.4 ps
       against the 120 ps margin (runs/place-6.rst)
   * - CR-1
     - Branch buffers placed at the centroid of their taps before the taps
       were placed: all four stood at the die corner (2.1, 2.2 um), and
       the split-to-tap stage took 210 ps on average, insertion 594 ps.
     - high
     - taps placed as they are made, branch buffers after them
     - stage report of the clock-tree script
     - fixed before trial c2 (runs/cts-4.rst)
   * - CR-2
     - The tree builder cloned the ACK port gate (71 of its 85 registers
       beside the ACK FIFO, 14 at the east pins) and left the clone
       without a clock input and without a tree: 72 unclocked registers,
       node means of -inf, and the post-tree hook stopped (ODB-0440).
     - high
     - gates whose registers span more than 60 um are split by location
       before the tree, and a clone left without a clock input takes its
       original's net
     - the clock-tree script's unclocked-pin count; ``FLW-0765`` in the
       tree's log
     - b90cda5, 9bf4f4f; no clone in trials c4 and c5 or in run signoff-3
   * - CR-3
     - Balancing to the mean leaves late nodes late: node means of 329.8 to
       466.0 ps with a mean of 398.7 ps left 22 nodes over mean + 20 ps,
       87 ps apart before the spread inside a node.
     - high
     - the balancing target is the mean or the latest node less 30 ps,
       whichever is later
     - skew over registers and over all sinks at SS and FF
     - trial c5: skew 64.4 ps at SS, 48.6 ps at FF (placement parasitics)
   * - CR-4
     - Tap nets given to the tree builder got two buffer levels under every
       tap (tap to node 57.9 ps mean, 75.3 max), and one tap served 11
       nodes along the whole 178 um band.
     - medium
     - taps drive their nodes directly and are split by span (50 um) as
       well as by count
     - stage report
     - trial c5: tap to node 44.7 ps mean against 45
   * - CR-5
     - A trunk or tap buffer snapped to a row without regard to fixed cells
       landed on an end cap (DPL-0033 in ``check_placement``).
     - medium
     - the nearest free sites of the row, away from FIRM, LOCKED and FIXED
       cells
     - ``check_placement`` of the tree stage
     - in the flow from 8d91629; trials c5 and c6 placed cleanly
   * - CR-6
     - The clock-tree script ended the trunk stage at the split buffer's
       output and the branch stage at the tap's output, so each carried a
       buffer that the plan counts in the next line (81.5 ps read against
       60 for a trunk of 35.8 ps).
     - low
     - stages end at the split's and the taps' inputs
     - stage report against a traced clock path
     - bb36583
   * - CR-7
     - The macro clock climb moves a macro one whole buffer level earlier at
       a time; with the mean as the target it overshoots (bmp1 from 497.2
       to 381.9 ps against a register mean of 418.0 ps, 36 ps early).
     - medium
     - choose the level nearest the mean and trim with a delay buffer
     - the macro line of the clock-tree script within 20 ps of the
       register mean at SS and FF
     - closed in run signoff-5: balanced in passes until none changes, the
       macros lie at 298.9 to 340.6 ps at SS, extracted, inside the
       registers' 302.8 to 350.0 ps (register mean 320.4 ps); in signoff-4,
       balanced once each, they had ended 37 to 41 ps after the mean

The review also checked the following and found no fault: area and outline,
row and channel widths, routing tracks across the channels with M6 and M7
over the macros, pins per edge, the macro read path, the trunk speed, the
24-bit PSN wrap and serial compares, the progress bit against a racing ACK,
the init sweep, both resets together, the ring and shift port budgets, the
loop bypass at distances one and two, the event word widths and static IR
drop.

The review of the intake change found no fault in the three-slot skid with
its registered ready, the deferral registers of the tie-break, the absence
of deadlock with both port sources full, the spread of each order-table
entry's 16 QPs over all four banks, two sends in a row that each find an
entry pending (6 cycles each), and ``ring_rst_n`` alone.
