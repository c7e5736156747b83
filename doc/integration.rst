=================
Integration notes
=================

The chip places two instances of ``telde_rtx``, one for each NIC port. Both
are the same hardened block with one GDS and one set of views, and no pin or
strap tells them apart. Each instance learns its identity as a node number
on the register ring after ring reset. Ports, words and registers are
specified in *Telde-RTX interface*, and the design in *Telde-RTX
specification*.

The figures below come from run signoff-15, ``make signoff`` of commit
1915076, unless a table or sentence names another source. The run built the
flow stages at commit 358eeaa, whose flow inputs are those of 1915076, and
ran the sign-off at 1915076. Its sign-off verdict is SIGNOFF PASS, and its
views are those of release 1.4, whose flow is that of commit 358eeaa. All
seven of the project's own checks pass: the scan shift, the four-state
reset check, the SLVT share, the layer RC table, the hand-off views, the
stage margins and the clock tree. The clock insertion check passes at SS,
where the latest register is clocked at 305.6 ps, within the 350 ps limit
and the stage budget of 330 ps. ``handoff/integration_figures.sh`` prints
the figures of these notes that a new layout can change, from the build
folder of a ``make signoff`` run.

Outline and orientation
=======================

The block is a rectangle of 307.8 by 205.2 um (63,161 um2), long side
east-west, with its origin at the south-west corner. The outline was fixed
at RTL freeze by its row count. The core holds 744 rows of 0.27 um, so it is
200.88 um high and lies 2.16 um inside the north and south die edges. The
die is 1.5 times as wide as it is high, and the core, 303.696 um wide, lies
2.052 um inside the east and west edges. Later netlists change the
utilization of the block and leave its outline as it is.

The abstract obstructs M1 to M8 over the whole outline, so chip signals are
routed around the block. M9 carries only the block's supply pins.

The block may be placed in R0, MX, MY or R180 (N, FS, FN and S in DEF), and
the two instances may take different orientations. The abstract declares
``SYMMETRY X Y``, so a chip placer accepts the two mirrors and R180. A
rotation by 90 degrees is not allowed, because the pins on M4, M5 and M6
would then run against their layers' routing direction. A mirror moves the
pin edges as below, and the clock entry goes with the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 24 18

   * - orientation
     - send request, grant, completion and retransmit
     - ACK event
     - ring, reset and test pins
     - ``clk``
   * - R0
     - west edge, send request northmost
     - east edge
     - south edge, ``clk`` westmost
     - south-west corner
   * - MX (north and south swap)
     - west edge, retransmit northmost
     - east edge, order reversed
     - north edge, ``clk`` westmost
     - north-west corner
   * - MY (east and west swap)
     - east edge, send request northmost
     - west edge
     - south edge, ``clk`` eastmost
     - south-east corner
   * - R180
     - east edge, retransmit northmost
     - west edge, order reversed
     - north edge, ``clk`` eastmost
     - north-east corner

Each signal pin is centred on one of the kit's routing tracks. In R0 and MY
the pins stay on the chip's tracks when the block's origin lies on a
multiple of 0.048 um in x and of 0.192 um in y. Swapping north and south (MX
and R180) puts the M4 pins half a track pitch and the M6 pins a quarter of a
pitch off the kit's tracks, and no shift of the origin brings both back. The
east edge alternates M4 and M6 pins, so in these two orientations the chip's
router must reach some of them off track. This follows from the pin centres
of run signoff-15 and the kit's track pattern, and has not been tried in a
chip route.

Pins
====

The table gives the 482 signal pins of run signoff-15's final database by
edge, in the block's own coordinates (R0). Positions are pin centres along
the edge, in um. Within a group the valid pin comes first, then the ready
pin, then the data bits from bit 0, from north to south on the west and east
edges and from west to east on the south edge. A pin reaches 0.1 um into the
die from its edge and is 0.024 um wide, 0.032 um on M6.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 22 28

   * - group
     - pins
     - edge
     - layer
     - position (um)
     - order
   * - send request
     - 66
     - west
     - M4
     - y 199.020 to 149.100
     - ``send_req_valid``, ``send_req_ready``, ``send_req_data`` bits 0 to 63
   * - grant
     - 66
     - west
     - M4
     - y 145.260 to 95.340
     - ``grant_valid``, ``grant_ready``, ``grant_data`` bits 0 to 63
   * - completion
     - 34
     - west
     - M4
     - y 91.500 to 66.156
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data`` bits 0 to 31
   * - retransmit command
     - 66
     - west
     - M4
     - y 62.316 to 12.396
     - ``rtx_valid``, ``rtx_ready``, ``rtx_data`` bits 0 to 63
   * - ACK event
     - 130
     - east
     - M4 and M6, alternating
     - y 115.020 to 90.128
     - ``ack_valid``, ``ack_ready``, ``ack_data`` bits 0 to 127
   * - core clock and reset, test control
     - 4
     - south
     - M5
     - x 3.036 to 5.340
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
   * - scan chains
     - 48
     - south
     - M5
     - x 6.108 to 42.204
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
       ``scan_out[23]``
   * - ring clock and reset
     - 2
     - south
     - M5
     - x 42.972 to 43.740
     - ``ring_clk``, ``ring_rst_n``
   * - ring in
     - 33
     - south
     - M5
     - x 44.508 to 69.084
     - ``ring_in_valid``, ``ring_in_data`` bits 0 to 31
   * - ring out
     - 33
     - south
     - M5
     - x 69.852 to 94.428
     - ``ring_out_valid``, ``ring_out_data`` bits 0 to 31

The pitch is 0.768 um on the west and south edges and 0.19 um on average on
the east edge. The four west groups are separated by four empty pitches. The
ACK pins lie in the band between the two rows of bank macros (y 86.16 to
119.016 um), with ``ack_valid`` and the even data bits on M4 and
``ack_ready`` and the odd data bits on M6.

``VDD`` and ``VSS`` are 14 stripes each on M9, 1.6 um wide, running from
y = 2.151 to 203.049 um. The west edges of the ``VSS`` stripes lie at
x = 6.652 + 21.6 n um (n = 0 to 13), and each ``VDD`` stripe lies 3.2 um
east of its ``VSS`` stripe. The stripes mirror with the block, so in MY and
R180 each ``VDD`` stripe lies west of its ``VSS`` stripe.

Port timing
===========

Every port is registered, with no logic between the pin and its register.
The register does not always lie at the pin: in run signoff-15 the input
buffers of ``send_req_valid`` and ``send_req_data`` lie 74 to 125 um from
their pins, and ``ack_data[0]`` runs about 295 um to its register, which
sets the slowest input slew below. The two readies of the intake,
``send_req_ready`` and ``ack_ready``, pass one gate after their register,
which holds them low while the synchronized core reset is asserted
(*Telde-RTX interface*, section *Reset seen at the ports*). The gate's
delay is part of their output timing below.

A budget is the delay that the chip may spend outside the block, counted
from the clock arrival at a reference register of the block, the register
whose arrival lies nearest the mean register arrival, with a
BUFx2_ASAP7_75t_R driving each input and 5 fF on each output. The
constraints ``telde_rtx_func.sdc`` and ``telde_rtx_shift.sdc`` hold the
budgets and look the reference register up as they are read. In run
signoff-15 the reference register of ``clk`` at SS is
``u_timer.g_arm_row[50].armed[8]$_SDFF_PP0_/CLK``, whose clock arrives
278.2 ps after the pin without derates, and that of ``ring_clk`` is
``u_ring.u_port.u_core_reset_sync.stage2$_DFF_P_/CLK``, at 148.8 ps. In
``shift`` mode the reference register of ``clk`` is
``u_pipe.r_psn_f[11]$_DFF_P_/CLK``. The hand-off constraints name these
registers. At FF the constraints choose the register again, as sign-off
does.

The slacks below are those of the block's side of each interface against its
budget, in ``func`` mode unless the row says otherwise. They were measured
for these notes with OpenSTA on the final database of run signoff-15 and its
final extraction, which is the SPEF of the hand-off views, with the
constraints above, at SS and FF, outside the sign-off command. The hand-off
constraints, which keep the SS reference register at FF, give hold slacks
at FF within 1.1 ps of these. The sign-off extracts the layout again with
its own via resistances, so its slacks can differ from these by a few ps.
In run signoff-5 its worst output paths at SS and FF lay within 1.6 ps of
these figures; for this run that was not compared.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 12 12 30

   * - interface
     - edge
     - budget (ps)
     - setup slack, SS (ps)
     - hold slack, FF (ps)
     - worst ports (setup, hold)
   * - send request
     - west
     - 480
     - 220.6
     - 43.1
     - ``send_req_valid``, ``send_req_data[33]``
   * - grant
     - west
     - 480
     - 125.8
     - 48.7
     - ``grant_ready``, ``grant_data[2]``
   * - completion
     - west
     - 430
     - 167.7
     - 40.8
     - ``cpl_ready``, ``cpl_data[29]``
   * - retransmit command
     - west
     - 540
     - 114.0
     - 41.0
     - ``rtx_ready``, ``rtx_data[34]``
   * - ACK event
     - east
     - 600
     - 98.3
     - 71.8
     - ``ack_valid``, ``ack_data[29]``
   * - ring in
     - south
     - 4,500 (``ring_clk``)
     - 4,195.3
     - 78.9
     - ``ring_in_valid``, ``ring_in_data[29]``
   * - ring out
     - south
     - 4,500 (``ring_clk``)
     - 5,064.5
     - 42.1
     - ``ring_out_data[20]``, ``ring_out_data[18]``
   * - ``scan_in``, ``scan_out``
     - south
     - 600
     - 126.7
     - 37.9
     - ``scan_out[23]``, ``scan_in[23]``
   * - ``rst_n``, ``ring_rst_n``
     - south
     - asynchronous
     - 1,120.0
     - not checked
     - ``rst_n``
   * - every port in ``shift`` mode
     -
     - 4,000 (``clk`` at 10 ns)
     - 2,359.4
     - 19.9 (72.3 at SS)
     - ``scan_en``, ``ring_in_data[29]``

``scan_en`` and ``test_mode`` are constant in ``func`` mode and
``test_mode`` in ``shift`` mode, so they are not timed there. The resets
assert asynchronously, and only their path to the first stage of the
synchronizer is bounded, at 1,200 ps. Of the west and east interfaces, the
smallest setup margins in ``func`` mode are on ``ack_valid``, ``rtx_ready``
and ``grant_ready`` (98.3, 114.0 and 125.8 ps at SS), and the smallest hold
margins on ``cpl_data``, ``rtx_data`` and ``send_req_data`` (40.8, 41.0 and
43.1 ps at FF).

In ``shift`` mode the ring-domain registers take ``clk`` through the test
clock multiplexer, and the ring inputs are timed against ``clk``. The flow's
own constraints give the ring inputs ``clk``'s minimum input delay of 0, so
the hold repair of the clock tree covers these paths, and they give no
maximum delay, so no setup path arises at the functional period. The ring
inputs meet hold in ``shift`` mode with 19.9 ps at FF and 82.8 ps at SS, and
in ``func`` mode with 78.9 ps at FF. The smallest hold margin of any port in
``shift`` mode is 19.9 ps at FF, on ``ring_in_data[29]``. The sign-off of
run signoff-15 finds no hold miss in either mode at any corner.

Outside the block the chip must meet the following.

* Each path to or from a port stays within the port's budget, counted from
  the clock arrival at the block's reference register. A chip register whose
  clock comes earlier or later than that arrival moves its budget by the
  difference.
* Each such path takes at least 0 ps from the same arrival. The hold slack
  above is what the block leaves for a clock offset the other way.
* Inputs are driven with a slew at the pin no slower than that of
  BUFx2_ASAP7_75t_R (129.7 ps at SS on a rising ``send_req_valid`` in run
  signoff-15), with which the block's side was timed. The hand-off timing
  models are written without a driving cell on the inputs, so they give each
  input's setup and hold as one value for a sharp edge at the pin, and the
  chip's analysis counts its own driver and wire up to the pin. Outputs were
  timed with 5 fF, and the models give their delay for loads from 1.44 to
  92.16 fF.
* Reset pulses are no shorter than the minimum lengths in *Resets*.

The functional constraints of the hand-off views repeat these budgets for
the chip's own analysis.

Clocks
======

``clk`` (830 MHz) comes from the NIC spine. It enters on M5 at x = 3.036 um
on the south edge, 3 um from the south-west corner. A root buffer 9.3 um
from the pin drives the block's clock trunk on M6 and M7 to the split point,
where two split buffers drive six branch buffers and, below them, 44 tap
buffers over the clock gates and group buffers. The chip's clock tree must
treat the pin as a sink with the block's insertion delay and clock the
chip's registers that face the ports at the arrival of the block's reference
register, since the port budgets count from it. The figures assume a
BUFx2_ASAP7_75t_R driving the pin, with a slew of 29.3 ps at SS.

.. list-table:: ``clk``, run signoff-15, extracted, from the project's clock insertion and skew check (limits 350 ps and 80 ps and the stage budget of 330 ps at SS) and the hand-off timing models
   :header-rows: 1
   :widths: 8 20 17 12 10 33

   * - corner
     - registers (ps)
     - macro clock pins (ps)
     - insertion (ps)
     - skew (ps)
     - hand-off model, clock tree path at the pin (ps)
   * - SS
     - 257.5 to 305.6, mean 277.8
     - 250.7 to 298.1
     - 305.6
     - 54.9
     - 224.4 to 286.1 rising, 240.8 to 307.1 falling
   * - TT
     - not measured
     - not measured
     - not measured
     - not measured
     - 180.3 to 229.6 rising, 193.4 to 245.0 falling
   * - FF
     - 168.7 to 205.4, mean 184.8
     - 180.9 to 199.9
     - 205.4
     - 36.8
     - 153.4 to 196.9 rising, 161.7 to 209.7 falling

At SS the latest register, ``u_pipe.c_state[174]``, is clocked at 305.6 ps,
within the 350 ps limit and the stage budget of 330 ps that the check also
holds at SS. Each clock gate or group buffer drives its leaf buffers
directly. The macros' clock pins are balanced against the registers in
passes until none changes, and lie at 250.7 to 298.1 ps at SS, against
257.5 to 305.6 ps for the registers. The earliest macro pin sets the low end
of the skew at SS, and a register sets it at FF. Skew is within its limit
at both corners. The load of the macro clock pins comes from the macros'
typical-only views, so the macro clock figures, and the insertion and skew
that a macro pin sets, are estimates. The chip's clock balancing must use
the figures of the run whose views it takes. For the views of run signoff-15
the pin is a sink of 277.8 ps at SS and 184.8 ps at FF, the mean register
arrival without derates. The skew inside the block reaches the chip only
through the port timing, which includes it.

``ring_clk`` (100 MHz) is asynchronous to ``clk``. It enters on M5 at x =
42.972 um on the south edge and clocks the 177 ring-domain registers of the
ring node through a tree of 25 buffers and inverters. Its insertion delay
was measured for these notes with the project's clock insertion and skew
check on the final database and extraction of run signoff-15. In ``shift``
mode the ring-domain registers take ``clk`` instead, through the test clock
multiplexer.

.. list-table:: ``ring_clk``, run signoff-15
   :header-rows: 1
   :widths: 10 30 15 45

   * - corner
     - registers (ps)
     - skew (ps)
     - hand-off model, clock tree path at the pin (ps)
   * - SS
     - 146.7 to 152.7, mean 148.8
     - 6.0
     - 106.4 to 123.1 rising, 112.6 to 136.8 falling
   * - TT
     - not measured
     - not measured
     - 78.9 to 91.4 rising, 80.9 to 98.5 falling
   * - FF
     - 80.2 to 85.2, mean 82.1
     - 5.0
     - 63.6 to 73.9 rising, 63.9 to 78.3 falling

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and may be asserted and released at any time, in
either order. Each is synchronized to its clock by two flip-flops and used
as a synchronous reset, so its clock must run for the whole reset.

Each reset must be held low for at least 4 ``ring_clk`` periods and 8
``clk`` cycles. The ``ring_clk`` figure covers the ring handshake, since
each side of the ring node sees the other domain's reset through a two-flop
synchronizer and must see it with a period to spare. With the clocks of
``func`` mode the minimum is 40 ns. In ``shift`` mode, with ``clk`` at 10
ns, the 8 ``clk`` cycles make it 80 ns.

A reset from power-up runs as follows.

#. Start ``clk`` and ``ring_clk`` and hold both resets low for at least the
   minimum length.
#. Release the resets. Two ``clk`` edges after ``rst_n`` rises, the block
   clears its bank macros and deadline memory, which takes 256 ``clk``
   cycles. ``send_req_ready`` and ``ack_ready`` stay low until then, and
   ``grant_valid``, ``cpl_valid`` and ``rtx_valid`` stay low.
#. Number the ring with an ENUM packet from the ring master, whose header
   reaches the node at or after the third ``ring_clk`` edge that samples
   ``ring_rst_n`` high. Until then the node is unnumbered and only forwards
   traffic.
#. Open each QP before use, since every QP is CLOSED after ``rst_n``. The
   engine is enabled from reset (CONTROL is 1), so no register write is
   needed before traffic.

Either reset may be applied alone, for example to recover the ring without
disturbing traffic. A transfer at the two ``clk`` edges after ``rst_n``
falls is lost in the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - ``clk`` domain and its ports
     - ring node
   * - ``rst_n`` alone
     - Every register is cleared, configuration registers return to their
       reset values and counters to 0. After the clearing sweep every QP is
       CLOSED.
     - The node keeps its number and forwards traffic. A pending access,
       and an access that arrives during the reset, ends with status ERROR.
   * - ``ring_rst_n`` alone
     - Untouched. State and configuration are kept and events continue.
     - The node becomes unnumbered with nothing pending, ``ring_out_valid``
       is low and ``ring_in`` is ignored. A pending access gets no response.
       A write that had reached the ``clk`` domain stays written.
   * - both
     - as for ``rst_n`` alone
     - as for ``ring_rst_n`` alone

A node that leaves ring reset alone is unnumbered until the ring master
sends ENUM again, which gives every node of the ring the number it had.

Register ring
=============

The register ring passes through both engines, and ``ring_clk`` is common to
all its nodes, since a flit passes from one node to the next in each
``ring_clk`` cycle. A node's ``ring_out_data`` and ``ring_out_valid`` drive
the next node's ``ring_in_data`` and ``ring_in_valid``. The ring has no
ready and no back-pressure. The ring pins lie on the south edge from x =
42.972 to 94.428 um (R0), with budgets of 4,500 ps on each side, so a direct
connection from one engine's ring out to the other's ring in is timed by the
chip with the two instances' models at the 10 ns ``ring_clk`` period.

Nothing in the block sets its node number. After its ring reset a node is
unnumbered, and the ring master numbers the ring by sending an ENUM packet
with node number N. Each node takes the number in the ENUM it receives and
forwards the ENUM with the number plus one, so the numbers follow the wiring
order. The chip's wiring therefore decides which node number belongs to
which port, and the two engines are otherwise identical. Sending ENUM again
gives the same numbers.

Each node adds one ``ring_clk`` cycle of delay to passing traffic, and up to
two more while it inserts a response. The master must retry an access
answered BUSY and must time out an access that gets no response, because a
node drops an access that arrives while it already holds one pending access
and one BUSY response. A ring reset during an access also leaves it without
a response.

Scan
====

The block has full scan in 24 chains, ``scan_in[i]`` to ``scan_out[i]``.
``test_mode`` is static within a mode. At 1 it makes the test clock
multiplexer clock the ring-domain registers from ``clk``, so that every
chain shifts on ``clk`` without lockup latches and ``ring_clk`` is unused.
The clock gates' scan enables are tied to ``scan_en``, so every gated
register shifts.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 830 MHz and ``ring_clk`` at 100 MHz
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``clk`` at 100 MHz clocks every register, ``ring_clk`` unused

The chains are stitched by location after placement, so their order changes
with each layout, and test patterns are made from the netlist of the same
run as the layout. Every chain starts on a register of the ``clk`` domain
and ends on a register of the ``clk`` domain outside the synchronizers, so
no ring-domain register sits directly behind ``scan_in`` or in front of
``scan_out``. The scan flip-flop (SDFH) has only a QN output, so each
flip-flop inverts, and a chain with an odd number of flip-flops inverts end
to end. In ``func`` mode ``scan_out`` follows the last register of its chain
and carries no test meaning.

.. list-table:: chains of run signoff-15 (the build's chain report, and the chain trace that the project's scan shift check uses)
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - flip-flops each
     - end to end
     - note
   * - 0 to 3
     - 339
     - inverting
     -
   * - 4 to 23
     - 338
     - not inverting
     - 8,116 flip-flops in all, the chains one flip-flop apart

The project's scan shift check shifted through all 24 chains of the final
netlist of run signoff-15 at 100 MHz and passed. In ``shift`` mode every
port has a budget of 4,000 ps. The scan ports meet hold in ``shift`` mode,
with 38.4 ps at FF and 72.3 ps at SS, and so do the ring inputs, as *Port
timing* describes.

Power
=====

The block's supply pins, ``VDD`` and ``VSS``, are on M9 over the block's M8
and M9 mesh, and the chip grid connects to them there. Signals use M1 to M7
only. The sign-off reports power at the typical corner (TT, 0.70 V, 25 C)
only, from the activity of the testbench's workload run in ``func`` mode.

The sign-off's total of 93.51 mW counts each macro twice. Every macro
instance is given its power from its Liberty view, like every other cell,
and the sign-off then adds to it the macro power that the specification
gives for the static drop: 3.0 mW for each 256x256, 1.8 mW for each 256x128,
1.2 mW for the 64x256 and 0.6 mW for each 64x64 macro, 29.4 mW for the 16
macros. The table splits the total with the sign-off's power of each
instance.

.. list-table:: Power of one instance at TT, run signoff-15, sign-off power on the workload run
   :header-rows: 1
   :widths: 44 16 40

   * - part
     - power (mW)
     - note
   * - standard cells
     - 19.40
     - clock tree 7.16, registers 5.61, other logic 6.64
   * - 16 macros, from their Liberty views
     - 44.71
     - 4 x 256x256 9.53, 8 x 256x128 18.99, 1 x 64x256 2.38, 3 x 64x64 13.81
   * - 16 macros, the specification's figures added by the sign-off
     - 29.40
     - counted a second time
   * - sign-off total
     - 93.51
     - about 134 mA from 0.70 V

With each macro counted once, the block takes 64.11 mW with the macros'
Liberty power or 48.80 mW with the specification's figures. The chip's power
budget should take one of these, chosen by the SRAMs that replace the
abstract macros. Every figure with a macro in it rests on the typical-only
SRAM views or the specification's estimates, and is an estimate. Power at SS
and FF was not measured.

The static IR drop of the block is limited to 2.5% on each rail, measured
from its own M9 pins. The sign-off of run signoff-15 computed it at TT with
the total of 93.51 mW, so with each macro counted twice, and with ideal
supplies on all 14 M9 stripes of each rail.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 12 44

   * - rail
     - worst drop
     - share of 0.70 V
     - limit
     - location
   * - ``VDD``
     - 15.2 mV (mean 2.3 mV)
     - 2.17%
     - 2.5%
     - ACK FIFO macro ``u_intake.u_ack_fifo_lo``, (118.5, 16.1) um
   * - ``VSS``
     - 13.7 mV (mean 1.6 mV)
     - 1.95%
     - 2.5%
     - ACK FIFO macro ``u_intake.u_ack_fifo_lo``, (118.5, 16.1) um

The figures rest on the estimated power and are estimates. In the chip the
drop of the chip grid up to the block's pins adds to the drop inside the
block. The chip's own drop budget is not known to the block, so it is shared
out by rule. The chip grid must hold its drop at the block's M9 pins, on
each rail, within the chip's budget less 2.5%, the block's limit rather than
its measured 2.17% and 1.95%, because the block may use up to its limit in
later runs. The chip grid must also connect to all 14 stripes of each rail,
which the block's analysis assumed. A chip budget of 2.5% or less per rail
leaves the chip grid nothing and has to be settled with the block team
before the views are used.

Hand-off views
==============

``make handoff`` writes the block's views from the final database of
``make signoff`` into ``build/handoff``, and ``make signoff`` runs it.
``HANDOFF_DIR`` moves the folder, and ``FLOW_RESULTS`` and ``PLATFORM_COPY``
point the target at another run. None of the views is kept in the
repository. Each view is read back by the tool that uses it, and the target
fails on a missing file, a tool error or a failed read-back. A file
``notes.txt`` beside the views lists them and names the database they were
written from, the corners, the reference registers of the constraints, the
read-back results and the figures that are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - contents
     - read back by
   * - ``telde_rtx.gds``
     - the final layout merged with the kit's cells, fill, decap and tap
       cells included
     - KLayout: one top cell of the outline's extent
   * - ``telde_rtx.lef``
     - the abstract: class BLOCK with ``SYMMETRY X Y``, outline, signal
       pins on their edges, obstructions over the whole outline on M1 to M8,
       and the ``VDD`` and ``VSS`` pins on M9
     - OpenROAD, with the kit's LEFs and the netlist
   * - ``telde_rtx.v``, ``telde_rtx_pg.v``
     - the netlist without supplies and physical-only cells, and the netlist
       with every cell and its supply connections
     - OpenROAD: ``read_verilog`` and ``link_design``
   * - ``telde_rtx_SS.lib``, ``telde_rtx_TT.lib``, ``telde_rtx_FF.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), written without the input
       ports' driving cell
     - OpenSTA, against the netlist's ports
   * - ``telde_rtx.spef``
     - the OpenRCX parasitics of the final layout
     - OpenSTA: every driver with a load annotated
   * - ``telde_rtx_func.sdc``, ``telde_rtx_shift.sdc``
     - the constraints of the two modes
     - OpenSTA: the same constraints as sign-off reads at SS

M9 carries no obstruction in the abstract, because its only shapes are the
block's supply pins, where the chip grid connects. M8 is obstructed, since
it carries the block's own mesh.

The constraints are those of sign-off with two changes. The port budgets
count from the clock arrival at the register nearest the mean arrival at SS,
which sign-off finds as it reads the constraints and the hand-off copy names
with ``-reference_pin``. The clocks are propagated without condition. The
flow's own constraints, ``constraints/telde_rtx_flow.sdc``, are not handed
off.

The timing models are written from the functional constraints without their
``set_driving_cell``, because the model writer would otherwise count the
driver's delay, about 25 ps, into every input arc, and the chip's analysis
counts its own drivers again. They also leave out the port delays, the
output loads and the derates, so the chip's analysis must apply its own
on-chip variation. Each model is written in an OpenROAD session of its own
with only its corner's libraries loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output and hides hold misses
at the chip level. In run signoff-15 the first clocked output arc of the
models, that of ``ack_ready``, starts at 638.3 ps at SS, 490.2 ps at TT and
405.1 ps at FF. The kit's OpenRCX rules hold one process corner, so a single
SPEF serves every timing corner.

The SRAM macros have only abstract views in the kit: LEF pins and
obstructions, and Liberty at one typical corner. The GDS holds each macro as
an empty cell of its name, which the SRAM layout must replace before DRC,
LVS or tape-out. No port path starts or ends at a macro, so the timing
models take no arc from the typical SRAM views. Only the load of the macro
clock pins on the clock tree comes from them, and any figure that rests on
those views is an estimate.

On the database of run signoff-15 the target took 268 s with four threads,
beside the sign-off command, and every view was read back.
``make handoff-bad-input`` gives the read-back a SPEF cut off after half of
its nets, which it must refuse. On a copy of the views of run signoff-15 it
refused a SPEF with 35,216 of its 70,811 nets.
