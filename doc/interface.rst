===================
Telde-RTX interface
===================

``telde_rtx`` has five stream ports on the core clock, a register ring on its
own clock, and the clock, reset and test ports. Each stream port is a
valid/ready handshake, and a transfer takes place on a rising edge of
``clk`` at which valid and ready are both high. The protocol rules that turn
these words into state changes are given in *Telde-RTX specification*,
section *Protocol rules*.

Ports
=====

Every input goes first into a register at its pin, and every output,
ready included, leaves from a register at its pin. The two readies are then
masked by the synchronized reset, itself a register output. A budget is the
delay outside the block, counted from the mean clock arrival at its
registers, and applies to every signal of the interface in ``func`` mode. In ``shift`` mode
every port has 4,000 ps. Drivers are BUFx2_ASAP7_75t_R and loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 8 10 39

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ps)
     - function
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     -
     - core clock, 1.2048 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - 600
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - 600
     - ring reset, active low
   * - ``send_req_valid``
     - in
     - 1
     - clk
     - west
     - 480
     - send request valid
   * - ``send_req_ready``
     - out
     - 1
     - clk
     - west
     - 480
     - send request ready
   * - ``send_req_data``
     - in
     - 64
     - clk
     - west
     - 480
     - send request word
   * - ``grant_valid``
     - out
     - 1
     - clk
     - west
     - 480
     - grant valid
   * - ``grant_ready``
     - in
     - 1
     - clk
     - west
     - 480
     - grant ready
   * - ``grant_data``
     - out
     - 64
     - clk
     - west
     - 480
     - grant word
   * - ``cpl_valid``
     - out
     - 1
     - clk
     - west
     - 430
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - clk
     - west
     - 430
     - completion ready
   * - ``cpl_data``
     - out
     - 32
     - clk
     - west
     - 430
     - completion word
   * - ``rtx_valid``
     - out
     - 1
     - clk
     - west
     - 540
     - retransmit command valid
   * - ``rtx_ready``
     - in
     - 1
     - clk
     - west
     - 540
     - retransmit command ready
   * - ``rtx_data``
     - out
     - 64
     - clk
     - west
     - 540
     - retransmit command word
   * - ``ack_valid``
     - in
     - 1
     - clk
     - east
     - 600
     - ACK event valid
   * - ``ack_ready``
     - out
     - 1
     - clk
     - east
     - 600
     - ACK event ready
   * - ``ack_data``
     - in
     - 128
     - clk
     - east
     - 600
     - ACK event word
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - 4,500
     - incoming flit valid
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - south
     - 4,500
     - incoming flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - 4,500
     - outgoing flit valid
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - south
     - 4,500
     - outgoing flit
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - 600
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 600
     - 1 clocks the ring-domain registers from ``clk``, 0 in ``func``
   * - ``scan_in``
     - in
     - 24
     - clk
     - south
     - 600
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - clk
     - south
     - 600
     - scan chain outputs, low in the RTL before stitching

The ring ports are in the ring_clk domain in ``func`` and in the clk domain
in ``shift``, where ``test_mode`` is 1.

Handshake
=========

The rules below hold for every stream port, in both directions.

* Valid never waits for ready. No valid depends combinationally on a ready.
* Once valid is asserted it stays asserted, and the data stays unchanged,
  until the transfer. Only ``rst_n`` can end it without a transfer (see
  *Reset seen at the ports*).
* Ready comes from a register and may be high while valid is low. It may
  fall without a transfer.
* The block samples input data only at a transfer.

The ring has no ready. A flit is taken in every ring_clk cycle in which
``ring_in_valid`` is high.

Words
=====

Fields are little-endian. Reserved bits are zero on output and ignored on
input. PSNs are 24 bits, and W is the window depth (64 or 128).

Send request
------------

.. list-table:: ``send_req_data``
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 1:0
     - opcode
     - 0 SEND, 1 OPEN, 2 CLOSE, 3 reserved
   * - 11:2
     - QP index
     - 0 to 1,023
   * - 27:12
     - WR id
     - any, echoed in the grant
   * - 35:28
     - packet count
     - SEND only, 1 to W valid
   * - 59:36
     - initial PSN
     - OPEN only
   * - 63:60
     - reserved
     -

ACK event
---------

.. list-table:: ``ack_data``
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 1:0
     - kind
     - 0 ACK, 1 NAK, 2 SACK, 3 FATAL_NAK
   * - 11:2
     - QP index
     - 0 to 1,023
   * - 35:12
     - cumulative PSN P
     - every PSN before P is acknowledged
   * - 59:36
     - SACK first PSN F
     - SACK only
   * - 83:60
     - SACK last PSN L
     - SACK only, inclusive
   * - 127:84
     - reserved
     -

Grant
-----

Exactly one grant is given for every accepted send request, whatever its
opcode, unless ``rst_n`` discards the request before its grant is
transferred.

.. list-table:: ``grant_data``
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 1:0
     - status
     - 0 GRANTED, 1 WINDOW_FULL, 2 WR_FULL, 3 NOT_OPEN
   * - 11:2
     - QP index
     - echo
   * - 27:12
     - WR id
     - echo
   * - 51:28
     - first PSN
     - see below
   * - 59:52
     - packet count
     - echo
   * - 61:60
     - opcode
     - echo
   * - 63:62
     - zero
     -

.. list-table:: first PSN of a grant
   :header-rows: 1
   :widths: 50 50

   * - case
     - first PSN
   * - SEND granted
     - the first PSN assigned to the WR
   * - OPEN granted
     - the initial PSN
   * - any other request, QP in state CLOSED
     - 0
   * - any other request
     - the QP's next PSN

Retransmit command
------------------

.. list-table:: ``rtx_data``
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 9:0
     - QP index
     -
   * - 25:10
     - WR id
     - the WR that holds the first PSN
   * - 49:26
     - PSN
     - first PSN to resend
   * - 56:50
     - packet offset
     - PSN minus the WR's first PSN
   * - 63:57
     - run length less one
     - the run covers PSN to PSN + this value

Completion
----------

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 9:0
     - QP index
     -
   * - 25:10
     - WR id
     - the newest WR retired
   * - 28:26
     - WR count
     - number of WRs retired, 1 to 4
   * - 30:29
     - status
     - 0 DONE, 1 RETRY_LIMIT, 2 FATAL, 3 FLUSHED
   * - 31
     - zero
     -

Ring flits
----------

A packet is a header flit followed by a data flit in the next ring_clk cycle.

.. list-table:: header flit (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 12 25 63

   * - bits
     - field
     - values
   * - 31:28
     - type
     - 1 ENUM, 2 READ, 3 WRITE, 4 READ_RESP, 5 WRITE_RESP, others are
       forwarded
   * - 27:20
     - node number
     - target of a READ or WRITE, sender of a response, N of an ENUM
   * - 19:18
     - status
     - responses: 0 OK, 1 BUSY, 2 ERROR
   * - 17:8
     - zero
     -
   * - 7:0
     - register address
     -

.. list-table:: data flit
   :header-rows: 1
   :widths: 30 70

   * - packet
     - data
   * - WRITE
     - value to write
   * - READ, ENUM
     - ignored, forwarded unchanged
   * - READ_RESP
     - read data, 0 with status BUSY or ERROR
   * - WRITE_RESP
     - echo of the write data, 0 with status BUSY

Registers
=========

The registers are in the clk domain and reached from the ring. Unused bits
read as zero and are ignored on write. Counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 14 53

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x7E1D_0001
     - block identification
   * - 0x01
     - CONTROL
     - RW
     - 0x1
     - [0] enable. At 0, ``send_req_ready`` and ``ack_ready`` stay low. The
       timer keeps running and timer events are still processed.
   * - 0x02
     - TIMEOUT
     - RW
     - 512
     - [14:0] timeout in ticks, at most 16,384
   * - 0x03
     - TICK_DIV
     - RW
     - 0
     - [15:0] a tick every value + 1 clk cycles
   * - 0x04
     - RETRY_LIMIT
     - RW
     - 7
     - [3:0] timeouts without progress allowed before the QP enters ERROR
   * - 0x08
     - GRANTS
     - RO
     - 0
     - grants with status GRANTED, any opcode
   * - 0x09
     - REJECTS
     - RO
     - 0
     - grants with any other status
   * - 0x0A
     - ACK_EVENTS
     - RO
     - 0
     - handshakes on the ACK port
   * - 0x0B
     - RTX_COMMANDS
     - RO
     - 0
     - retransmit commands
   * - 0x0C
     - TIMEOUTS
     - RO
     - 0
     - timer events that started a run or reached the retry limit
   * - 0x0D
     - COMPLETIONS
     - RO
     - 0
     - completions

An access to any other address ends with status ERROR and read data 0. A
write to a read-only register ends with status ERROR and writes nothing.

Latencies
=========

The figures hold without contention: no other event is eligible at I1
between the input transfer and the event's issue, the output ready is high,
its queue is empty and no ACK event is pending in the order-table entry of a
send (QP bits 5:0 XOR bits 9:6). They count cycles from the edge of the
input transfer to the first edge at which the output valid is high.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - path
     - design
     - limit
   * - send request to grant
     - 5
     - 7
   * - ACK or NAK to first retransmit command
     - 8
     - 11
   * - ACK event to completion
     - 7
     -
   * - OPEN or CLOSE to flushing completion
     - 6
     -

An ACK event pending in another entry of the order table costs a send, OPEN
or CLOSE its lookup cycle, so the grant comes after 6 cycles and a flushing
completion after 7. An older ACK event pending in the request's own entry
delays its issue to the cycle after that event's issue at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - ACK event pending when a send is accepted
     - send to grant
     - limit
   * - none
     - 5
     - 7
   * - in another entry
     - 6
     - 7
   * - in the send's entry, issued in the send's lookup cycle
     - 6
     - 7
   * - in the send's entry, held a cycle by the bank rule
     - 7
     - 7
   * - in the send's entry, waiting for output credit
     - no bound
     - 7

An ACK event in the send's own entry is contention for the order table,
whatever QP of the entry it is for, so the limit's condition excludes it.
Such an event that issues without waiting for credit still lets the grant
come within the limit, the 7-cycle row with no cycle in reserve. One that
waits for output credit sets no bound. A NAK held while ``rtx_ready`` is low
and the retransmit credit is spent thus holds the sends of all 16 QPs of its
entry for as long as the packet builder stalls. This is a known weakness of
the 64-entry order table (see *Telde-RTX specification*, section *Order
table*).

Throughput is one event a cycle, sustained, when events spread over the banks
or repeat a QP, including a send and an ACK for the same QP in consecutive
cycles. A run of events for different QPs of one bank takes two cycles an
event. The workload run of the testbench reports these as
``FIGURE event_rate_permille``, ``FIGURE bank_run_rate_permille``,
``FIGURE send_to_grant_cycles`` and ``FIGURE ack_to_rtx_cycles``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two events from one source
     - processed in handshake order
   * - a send and an ACK for one QP, handshakes at different edges
       (consecutive cycles included)
     - handshake order. One event a cycle is kept.
   * - a send and an ACK for one QP, handshakes at the same edge
     - the send first
   * - a send and an ACK for different QPs
     - either order, whatever the distance
   * - a timer event and an ACK for one QP
     - either order. An ACK processed first sets progress, so the timer event
       only re-arms.
   * - a send to an idle QP and a timer event still owed to it
     - either order. A timer event processed first finds nothing
       outstanding and does not re-arm, and the send then arms the timer. A
       send processed first sets progress instead of arming, so the timer
       event only re-arms. Either way the QP's next timeout counts from the
       send or later.
   * - an arm bit set in its row's write cycle
     - survives and is taken at the row's next visit. No arming is lost.
   * - a continuation and a new event for one QP
     - either order. The continuation checks the state again when it reaches
       X.
   * - a send to a QP being closed
     - both are on the send port and keep their order. A SEND before the
       CLOSE is granted if it fits and then completed FLUSHED by the CLOSE.
       A SEND after it gets NOT_OPEN. ACK, timer and continuation events
       processed after the CLOSE are ignored.
   * - events for different QPs of one bank in consecutive cycles
     - the second is held one cycle. Only throughput is affected.
   * - a ring write to a configuration register while events use it
     - events that reach X from the third clk cycle after the clk-domain
       write use the new value, and earlier ones may use either. The write
       response follows the clk-domain write by more than one ring_clk
       period (10 ns), so every event accepted after the WRITE_RESP header uses the
       new value.
   * - two ring accesses to the node back to back
     - the first is performed and answered. The second is answered BUSY. A
       third that arrives while both are held is dropped without a response.
   * - a ring packet for another node while the node inserts a response
     - delayed in the insertion buffer, never dropped
   * - ``rst_n`` during a ring access
     - the access ends with status ERROR. An access that the clk side
       completed before ``rst_n`` acted there may still be answered with its
       own status. Every register returns to its reset value, whether or not
       a write had reached it.
   * - ``ring_rst_n`` during a ring access
     - no response is sent. A write that had reached the clk domain stays
       written, and one that had not is not performed. The clk side never
       starts an access while the ring side is in reset.
   * - a counter read while its events occur
     - events within the crossing time may or may not be counted

Reset seen at the ports
=======================

Minimum reset lengths and the internal effect of each reset are given in
*Telde-RTX specification*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - ports
     - during ``rst_n`` and the init sweep
     - during ``ring_rst_n``
   * - ``send_req_ready``, ``ack_ready``
     - low from the second clk edge after ``rst_n`` falls. High again after
       the 260th clk edge that samples ``rst_n`` high, when the init sweep
       has ended.
     - normal
   * - ``grant_valid``, ``cpl_valid``, ``rtx_valid``
     - normal through the second clk edge after ``rst_n`` falls, and low
       from the third until the block produces an output after the sweep. A
       word still valid before the third edge can be transferred at it.
     - normal
   * - ``ring_out_valid``
     - normal. Ring traffic is forwarded, and accesses to the node end with
       ERROR.
     - low from the third ``ring_clk`` edge after ``ring_rst_n`` falls.
       ``ring_in`` is ignored from that edge through the second edge that
       samples ``ring_rst_n`` high, and a packet whose header arrives at that
       edge is dropped whole.

The reset is synchronized by two clk flip-flops, so both input ports can
still take a word at the first two clk edges after ``rst_n`` falls, and
never later. Such a word is lost in the reset. ``rst_n`` discards every
accepted event and every output word not yet transferred, so a send
accepted before the reset acts gets no grant, and an output valid can fall
without a transfer. The first input transfer after the reset can take place
at the 261st clk edge that samples ``rst_n`` high, and a send accepted then
reaches its grant in 5 cycles. After ``ring_rst_n`` the node is unnumbered
until the next ENUM packet, and after ``rst_n`` every QP is CLOSED until it
is opened.
