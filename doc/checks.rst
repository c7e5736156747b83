================
Telde-RTX checks
================

The sign-off command judges function, timing, layout and the decks. Five
scripts in ``scripts/`` cover the targets that it does not measure: scan
shift through every chain of the final netlist, unknown values at the control
outputs after reset, clock insertion delay and skew, the layer RC table
with its agreement between global routing and extraction, and the setup
margin of each stage of the flow. Each script prints
one line per finding, ends with a PASS or FAIL line and exits with a non-zero
status on any failure. A script that cannot run its check fails in the same
way. A missing tool, file, library or report section, a line it cannot parse,
a crash and a time-out are all failures. Each script has a test in
``tests/`` that gives it a broken input and expects it to fail.

Scan shift
==========

``scripts/scan_shift.sh [ODB] [WORK_DIR]`` simulates scan shift on the
netlist of a database, by default ``6_final.odb`` of the flow. Until a routed
database exists, ``3_place.odb`` serves, because the chains are stitched
during placement.

``scripts/scan_netlist.tcl`` writes the netlist from the database without
tap, filler and decap cells and traces every chain from ``scan_in[i]``
through buffers, inverters and SI pins until it reaches a ``scan_out`` port.
The trace gives the length of each chain and its polarity. Each SDFH stage
inverts, because SDFH has only QN, and so does each inverter on the way. The
trace fails when a chain forks, meets a flip-flop twice, stops on an
unconnected QN, ends on a port other than its own ``scan_out[i]``, or when a
scan flip-flop is in no chain.

The cells are simulated with Verilator from models that Yosys builds out of
the kit's TT Liberty files (``read_liberty``, functions only). Liberty gives
the ICG cells no function, so the script writes a latch model for each ICG
master in the netlist. The macros use the project's models in ``models/``.
The testbench holds ``test_mode`` and ``scan_en`` at 1 and the resets
inactive, runs ``clk`` at 100 MHz, and runs ``ring_clk`` at an unrelated rate
so that a leak through the test clock multiplexer would corrupt the
ring-domain stages. Every chain receives its own stream:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - segment
     - cycles and contents
   * - flush
     - longest chain plus 16 cycles of 0
   * - marker
     - a single 1 in cycle 2i for chain i, then 0 for the longest chain
   * - pattern
     - 0011 repeated, shifted by i, for twice the longest chain
   * - random
     - a 16-bit LFSR seeded per chain, for the longest chain plus 64 cycles

The response of chain i, sampled at each falling edge, must equal its stream
delayed by the traced length, and inverted when the traced chain inverts.
Every bit from the first cycle at which the input has reached the output is
compared, about 1,300 bits a chain. When a chain fails, the testbench also
searches every length up to twice the longest chain, in both polarities, and
reports the one that fits the response, or that none does.

The simulation is zero-delay and two-state, and the flip-flops start from
random values rather than zero. Shift timing is not checked here but by the
sign-off command's ``shift`` mode. The cell models follow the Liberty
functions, not the kit's Verilog, and the ICG model is the script's own.
Capture is not simulated.

``tests/scan_shift/run.sh STITCHED_ODB`` breaks chain 5 of a copy of the
database in two ways with ``tests/scan_shift/break_chain.tcl`` and expects a
failure on chain 5 in each.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - change
     - expected failure
   * - ``skip_stage``
     - the SI of stage 100 is moved to the QN of stage 98
     - the trace forks, and the response fits one stage less than the chain
   * - ``scan_enable_low``
     - the SE of stage 100 is moved to ``send_req_valid``, held at 0
     - the trace passes, and the response fits no chain length

Four-state reset
================

``scripts/four_state.sh [RTL_DIR] [WORK_DIR]`` compiles the RTL, the macro
models in ``models/`` and the kit's Verilog models of the three cells that
the RTL instantiates (ICGx1, INVx1 and AO22x2) with Icarus Verilog, and runs
``scripts/four_state_tb.v``. Every register starts unknown. Both resets are
held low together for 40 ns, the minimum length from *Telde-RTX
specification*, section *Resets*, with both clocks running at their
functional periods. From the release onward, the outputs below are sampled
at every falling edge of their clock and must be neither X nor Z.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - condition
   * - ``send_req_ready``, ``ack_ready``, ``grant_valid``, ``cpl_valid``,
       ``rtx_valid``, ``scan_out``
     - every ``clk`` cycle
   * - ``ring_out_valid``, ``ring_out_data``
     - every ``ring_clk`` cycle
   * - ``grant_data``, ``cpl_data``, ``rtx_data``
     - every ``clk`` cycle in which their valid is high

The inputs stay idle for 400 ``clk`` cycles, after which both readies must
be high because the init sweep has ended. An OPEN and a SEND for QP 5, a SEND
to the closed QP 9, an ACK, a SACK and a NAK for QP 5, and a ring ENUM, READ
and WRITE follow, and 300 idle cycles end the run. At least one grant and one
ring flit must be seen, so that the events are known to have reached the
outputs. The run takes under a second and has a time-out of 600 s.

Icarus resolves an unknown ``if`` condition to the ``else`` branch and an
unknown ``case`` selector to the default. An unknown register can therefore
be hidden behind such a statement, and the check finds only the unknowns
that reach an output. The reset of each domain alone and resets in
mid-traffic are left to the testbench.

``tests/four_state/run.sh [RTL_DIR]`` copies the RTL to a temporary folder,
removes the reset of ``head_valid`` in ``register_fifo.v`` and expects an
unknown ``grant_valid``, ``cpl_valid`` or ``rtx_valid``.

Clock tree
==========

``scripts/clock_tree.tcl`` measures the insertion delay and skew of ``clk``
on a database after clock-tree synthesis, in one openroad session for each
corner:

.. code-block:: none

   ODB=4_cts.odb CORNER=WC openroad -no_init -exit scripts/clock_tree.tcl
   ODB=6_final.odb SPEF=6_final.spef CORNER=BC openroad -no_init -exit scripts/clock_tree.tcl

``CORNER`` selects the kit's SS (WC) or FF (BC) libraries in all three
flavours, with the macros' single view. The release of each library is
taken from the platform's ``config.mk``. The functional SDC is read with
``clock_tree_built`` set, every clock is propagated and the SDC's OCV derates
are removed, so the figures are nominal. Parasitics come from ``SPEF`` when
it is given and are otherwise estimated from placement with the platform's
``setRC.tcl``, or with the files listed in ``RC_TCL``.

A sink is the clock pin of a register or of a macro, as its Liberty cell
marks it. The clock pins of the ICG cells are reported beside them but are
not sinks, because a gate is a cell of the tree. The arrival of the rising
``clk`` edge at each sink includes the port driver that the SDC sets.
Insertion delay is the latest arrival, and skew is the latest less the
earliest over all sinks of ``clk``. The limits are the
specification's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit (ps)
     - setting
   * - insertion delay
     - 350
     - ``INSERTION_LIMIT_PS``
   * - skew
     - 80
     - ``SKEW_LIMIT_PS``

The script prints the count and the earliest, mean and latest arrival for
registers, clock gates, macros and all sinks, and the three earliest and
latest sinks.
Besides a limit, it fails when a clock pin receives no clock, when fewer
sinks are clocked than there are registers, when ``clk`` reaches no sink,
when a sink receives ``clk`` together with another clock, and when no buffer
or inverter stands between the port and the sinks, which is the case before
clock-tree synthesis.

The skew is the plain spread of arrivals, without common-path pessimism
removal, so it is at least the figure of ``report_clock_skew``. Only the
rising edge is measured. The ring-domain registers are clocked by
``ring_clk`` in functional mode and are counted but not judged.

``tests/clock_tree/run.sh CTS_ODB [PLACED_ODB]`` moves one register of a
copy of the database 400 um north-east of its leaf buffer with
``tests/clock_tree/move_sink.tcl`` and expects a failure that names that
register. It also expects a failure with a skew limit of 1 ps, and, when the
placed database is given, the failure for a missing tree.

Layer RC table
==============

The flow estimates wire parasitics before detailed routing from the
per-layer resistance and capacitance in ``flow/layer_rc.tcl``, which every
stage sources through ``LAYER_PARASITICS_FILE``. ``scripts/rc_table.py``
fits that table to an OpenRCX extraction of this block (``make layer-rc``)
and checks the global-route estimate that the flow used against extraction
(``make layer-rc-check``, run by ``make signoff``).

.. code-block:: none

   make layer-rc RC_RUN=signoff-8 RC_COMMIT=280744a
   make layer-rc-check

Both take the routed database before the ECO (``5_2_route.odb``) and the
global-route database (``5_1_grt.odb``) of one run, and the libraries of
the platform copy that the flow used. ``scripts/rc_table.tcl`` does the
openroad work in four session modes: ``routed`` and ``global`` for the fit,
``extract`` and ``estimate`` for the check.

OpenRCX takes via resistance from the technology in the database, and
``set_layer_rc -via`` in a flow stage writes the table's values there, so a
routed database carries the via resistance of the table that built it. Both
extracting modes therefore source the kit's ``setRC.tcl`` before
``extract_parasitics``, which sets the kit's via resistance, as sign-off
does. Without it the fit would read back the previous table's vias, scaled
once more.

Fit
---

``routed`` mode extracts the routed database with the kit's
``rcx_patterns.rules`` and writes, for every routed net, its length on each
metal layer, its via count on each cut layer, and its extracted ground and
coupling capacitance and resistance. ``global`` mode writes the same lengths
and via counts from the global routes, as the estimate counts them.

The fit is an ordinary least-squares fit over the signal nets that both
databases hold. Total capacitance, ground and coupling together, is fitted
against the routed length on each layer. Total resistance is fitted against
the routed length on each layer and the vias on each cut layer. A layer or
cut with less than 0.5% of the wire or fewer than 20 nets, and one whose
fitted value is not positive, keeps the platform's value and is marked as
such in the table. A fitted value outside 0.2 to 5 times the platform's value
stops the script, since it points to a unit or parsing fault.

Global routing counts longer wires and fewer vias than detailed routing. The
table therefore multiplies every fitted value by one factor for capacitance
and one for resistance, chosen so that the global-route lengths and vias of
the same nets give the extracted totals. The relative values of the layers
stay those of the extraction. A factor outside 0.5 to 2 stops the script.
``--lengths routed`` writes the unscaled values, and ``--lengths global``
fits directly against the global-route lengths.

Clock nets, and nets with a non-default rule, are left out of the fit and
give one average for ``set_wire_rc -clock``. The routed-length-weighted
average of the unscaled signal layers gives ``set_wire_rc -signal`` for
placement estimates. The table is in the kit's Liberty units, kohm and fF
per um and kohm a via. Its header names the two databases, the run and the
commit, and the fit stops when ``--run`` or ``--commit`` is missing.

Check
-----

``estimate`` mode repeats the global-route stage's last estimate: it reads
``5_1_grt.odb`` and the constraints that the stage wrote
(``5_1_grt.sdc``), sources the committed table and runs
``estimate_parasitics -global_routing`` on the stage's own global routes.
``extract`` mode reads ``5_2_route.odb`` with the same constraints and
extracts it. Both read the WC libraries of the platform copy and set
propagated clocks, and the derates come with the constraints. Each writes
the setup slack of every endpoint, the total wire capacitance and the cells
with signal pins. The written constraints carry the reference register of
the port budgets that the flow chose, so both sides hang the budgets on the
same clock pin.

The check fails when the two databases differ in any cell or master, or
when an endpoint is timed on one side only, since the comparison would then
judge a netlist change rather than the estimate. The ECO's swaps and the
fill come after ``5_2_route.odb``, which is why the check does not use the
final database.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - comparison, global-route estimate against extraction
     - limit
   * - total wire capacitance over all nets
     - within 5%
   * - worst setup slack
     - within 30 ps
   * - endpoints with at least 35 ps at global routing
     - none below 0 ps after extraction

Coupling capacitance is counted as capacitance to ground in both. Only the
WC corner is compared, with the flow's constraints, which leave the test
pins free. Sign-off times the functional and the shift mode separately, so
its count of timed endpoints is the sum of the two modes, and the check's
count equals that of the functional mode. The check also writes the 200
worst endpoints of either side with both slacks (``worst_paths.csv``) and
prints the spread of the difference over the 100 worst of each.

``tests/rc_table/run.sh ROUTED_ODB GLOBAL_ROUTE_ODB PLACED_ODB
[PLATFORM_DIR]`` gives the check a table with twice the committed
capacitance and a placed database as the routed one, and gives the fit no
run name and a platform whose ``setRC.tcl`` sets nothing. It expects a
failure for each.

Stage margins
=============

``make stage-margins`` runs ``scripts/stage_margins.py``, which holds the
worst setup slack at SS after each stage's repair to the stage margins of the
specification. The figures are those that the stages of the flow saw: each
database is timed with the constraints that its stage wrote to the results
folder and with the parasitics that its stage estimated.

.. list-table::
   :header-rows: 1
   :widths: 16 18 40 13

   * - stage
     - database and SDC
     - parasitics
     - margin (ps)
   * - placement
     - ``3_place.odb``, ``3_place.sdc``
     - placement estimate with ``flow/layer_rc.tcl``
     - 120
   * - clock tree
     - ``4_cts.odb``, ``4_cts.sdc``
     - placement estimate with ``flow/layer_rc.tcl``, clock wires at the
       M6 values
     - 70
   * - global route
     - ``5_1_grt.odb``, ``5_1_grt.sdc``
     - estimate from the global routes stored in the database, with
       ``flow/layer_rc.tcl``
     - 35
   * - sign-off
     - the sign-off command's ``report.json``
     - the command's own extraction
     - 0

``scripts/stage_margins.tcl`` times one database in an openroad session of
its own, with the kit's SS libraries in all three flavours and the macros'
single view, read as ``scripts/corner_libraries.tcl`` reads them. The
stage's SDC carries the propagated clocks and the port delays that follow
the built tree, as the flow's post-tree hook set them. The flow's detailed
placement step reads the platform's ``setRC.tcl`` after the project's table,
so the placement repair hook reads the table again. Until it did, in run
signoff-8 and before, the placement repair timed with the platform's values,
and the same database of run signoff-8 gives +110.0 ps with the table against
the +121.8 ps that the repair saw. The tree's row sets the clock wires as the tree stage's
pre-hook does. The global-route row is the final database of that stage, after
its hold repair and incremental routing, so it can differ by a few tenths of
a picosecond from the last line of the stage's setup repair.

The sign-off row is the worst of the figures ``setup_slack_MODE_SS_ns`` in
``build/signoff/NAME/report.json``. The report must name the checksum of the
final database among its inputs, so that a report of an earlier run is not
taken. In ``make signoff`` the check therefore runs after the sign-off
command. The three sessions run ``CHECK_THREADS`` at a time with one thread
each. Two at a time, they took 54 s on the databases of run signoff-8.

The margins stand once, in ``STAGE_MARGINS`` of the ``Makefile``, and the
check stops when they do not name all four stages. A row fails when its
figure is below its margin, and also when the figure cannot be obtained: a
missing database, SDC or report, a tree database without clock buffers, a
global-route database without global routes, a design with no constrained
setup endpoint, an openroad error or a session over 900 s, a report of
another database, and a report without a number for the SS setup slack. The
table, with each stage's worst endpoint and parasitics, is printed and
written to ``build/own/stage_margins.txt``, and ``build/stage_margins``
keeps the session logs. Hold is not judged here, and only the SS corner is
timed before sign-off. Whether a path that meets the global-route margin
fails after extraction is judged by the layer RC check.

``tests/stage_margins/run.sh PLACED_ODB CTS_ODB GRT_ODB RESULTS_DIR FINAL_ODB
PLATFORM_DIR`` writes stand-in sign-off reports that name the checksum of the
final database, or another one, and runs the check on these cases:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - input
     - expected
   * - ``good``
     - the run's databases, every margin at -1000 ps
     - pass, with four figures
   * - ``slow_register``
     - the placed database with the register at its worst endpoint moved
       to the far corner of the die (``tests/stage_margins/slow_register.tcl``)
     - the placement row fails against 120 ps
   * - ``high_margin``
     - a global-route margin of 1000 ps through the margins setting
     - the global-route row fails
   * - ``wrong_stage``
     - the placed database as the tree's and the tree's as the global
       route's
     - no clock tree, no global route
   * - ``missing_databases``
     - no database
     - each stage row fails
   * - ``other_database``, ``no_slow_corner``, ``text_figure``,
       ``no_report``
     - a report of another database, one without an SS figure, one with a
       figure in quotes, and none
     - the sign-off row fails
   * - ``partial_margins``
     - margins without the sign-off stage
     - the check stops
