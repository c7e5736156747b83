===================================================
signoff-1: make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit 1127211 with an empty build folder, 8 threads in the flow. It built
the design from the RTL to GDS, ran the sign-off command on every check in
both modes at the slow, typical and fast corners, and ran the own checks
beside it. It is the first full run with the fixes of commit 12082b3 and the
layer RC table of flow/layer_rc.tcl. Macro timing and power rest on the
abstract, typical-only macro views, so those figures are estimates.

Detailed routing was killed by the operating system's out-of-memory handler
34.7 minutes in (peak 32.1 GB), while other jobs on the machine were using
memory. The same ``make signoff`` was started again in the same checkout and
resumed from the global-route database, which make had kept; every other
stage ran once.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack, SS
     - stage margin
     - TNS
     - hold
     - note
   * - synthesis
     - 
     - 
     - 
     - 
     - 57,955 cells, 7,657 flip-flops
   * - placement
     - +116.3 ps
     - 120 ps, missed by 3.7
     - 0
     - not judged
     - ideal clock; ``scripts/worst_paths.tcl`` gives +107.4 ps in the
       context loop
   * - tree built, before repair
     - +10.7 ps
     - 
     - 
     - -93.9 ps
     - mean register clock 452.0 ps, 36 gate clones
   * - after the tree's repair
     - -1.2 ps
     - 70 ps, missed by 71.2
     - -2.2 ps
     - +9.8 ps
     - 4,070 hold buffers (RSZ-0032), margin 20 ps not reached (RSZ-0064)
   * - global route
     - -76.8 ps
     - 35 ps, missed by 111.8
     - 
     - not judged
     - no overflow after one extra iteration, 1,098,465 um
   * - sign-off, extracted
     - -146.0 ps
     - 0, missed by 146.0
     - -9.99 ns over 267 endpoints
     - -23.1 ps
     - ``signoff run``, func mode at SS

The global-route figure is the estimate of the layer-RC check
(``make layer-rc-check``) on ``5_1_grt.odb``.

Detailed routing ended with no violation after eight iterations (31,580,
7,662, 6,066, 498, 61, 14, 2, 2, 0), in 68.6 minutes on 8 threads with a
peak of 33.0 GB. The routed design has 971,511 um of wire, against
1,155,269 um in route-2.

Sign-off
========

The verdict::

    SIGNOFF FAIL telde_rtx (not signed off): 22 passed; failed: structure, slack, electrical;
    open: gatesim, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, grid, macros, routing, drc, lvs, ir, power
     - pass; 91.45 mW at the typical corner (an estimate)
   * - design, bench, coverage, mutants, rtl, equiv, crossings, lock
     - pass
   * - parasitics, corners, sdc, exceptions, constrained
     - pass; 43,300 timed endpoints, 11 exceptions over 216 endpoints
   * - structure
     - failed only because its two pending rows had nothing left under them:
       the reserved bits listed as allowed in commit 12082b3 pass
   * - electrical
     - capacitance now passes, so its six pending rows failed as stale. Slew:
       161 pins over 320 ps at SS (worst 403 ps), 155 at TT, 206 at FF, all
       loads of placement repair buffers with up to 95 loads
   * - slack
     - setup at SS in func mode -146.0 ps into the bank macros' write data
       (pending); hold misses of up to -23.1 ps on 2 endpoints in func mode
       and 12 in shift mode, all from scan_in or data input ports
   * - clocks
     - clock-pin slew 184 ps at TT on 32 pins against 60 (open); port skew
       passes
   * - gatesim
     - random seed 1 fails on both netlists from the seed1, seed3 and ones
       starts, as listed (open)
   * - goals
     - event rate 991 permille against 1,000 (open)

With the pending list written from this run, the sign-off command was run
again on the same checkout and databases (``signoff run signoff/telde_rtx.toml
-j 8``, a separate output folder)::

    SIGNOFF OPEN telde_rtx (not signed off): 24 passed; open: gatesim, slack, clocks, electrical, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

so every remaining miss is on the list, and the record check passes against
the figures that the first pass wrote to ``runs/signoff.csv``.

Worst paths by mode and corner (``timing/MODE/CORNER/*.rpt``)::

    mode   corner  check  slack (ns)  startpoint -> endpoint
    func   SS      setup  -0.1460     u_intake.issue_qp[1] -> u_pipe.u_wr3.u_macro (write data)
    func   SS      setup  +0.1067     scan_in[17] -> u_ring.u_port.ring_out_data[25] (worst register endpoint)
    func   SS      hold   -0.0225     scan_in[19] -> u_intake.ack_port_data[15]/SI
    func   TT      setup  +0.1773     u_intake.issue_qp[1] -> u_pipe.u_wr3.u_macro
    func   TT      hold   -0.0147     scan_in[19] -> u_intake.ack_port_data[15]/SI
    func   FF      setup  +0.2938     scan_in[17] -> u_ring.u_port.ring_out_data[25]
    func   FF      hold   -0.0186     send_req_data[9] -> u_intake.send_slot_data[1][9]
    shift  SS      setup  +1.1337     ring_rst_n -> u_ring_reset_sync.stage1
    shift  SS      hold   -0.0231     scan_in[19] -> u_intake.ack_port_data[15]/SI
    shift  TT      hold   -0.0181     scan_in[9] -> u_ring_reset_sync.stage1/SI
    shift  FF      hold   -0.0189     send_req_data[9] -> u_intake.send_slot_data[1][9]

Every endpoint below zero at SS is a bank macro's write-data pin behind the
intake's issue decision; commit 2ed2b97 removes that decision from the write
data (:doc:`place-5`). The scan_in setup miss of route-2 (-177 ps) is gone
after its setup was repaired in the flow.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist, 100 MHz
     - pass: 24 chains of 319 or 320 stages flushed
   * - four-state reset (RTL of 1127211)
     - pass
   * - clock insertion and skew, extracted
     - SS: 461.1 ps against 350, skew 88.4 ps against 80 (fail). FF:
       301.2 ps and 71.7 ps (pass)
   * - SLVT share and clock cell flavours
     - SLVT 11.9% of 67,548 logic instances passes; three SLVT wire
       buffers on the clk root net fail the clock cell rule (:doc:`cts-2`)
   * - global route against extraction
     - wire capacitance 183.3 pF estimated, 182.4 pF extracted (+0.47%)
       passes; worst setup slack -76.8 ps estimated and -165.5 ps extracted
       (88.8 ps apart, limit 30) fails, and 73 endpoints meet the 35 ps
       global-route margin and fail after extraction, the bank macros' write
       data among them

Against route-2, the worst setup slack at sign-off moved from -177.3 to
-146.0 ps, the slew misses from 587 to 161 pins, the capacitance misses
from 4 to none, clock skew at SS from 121.2 to 88.4 ps and insertion from
481.8 to 461.1 ps; the clock-pin slew at TT rose from 93 to 184 ps.

Diagnosis and fixes after the run
=================================

- gatesim: the RTL fails random seed 1 from the same three starts. The
  bench's clocks had no initial value, and its scoreboard dropped a legal
  order; commit 583b147 fixes the bench. The sign-off command's gate-level
  check, run alone (``signoff run --only gatesim``) with the bench of
  commit ea1c66d on this run's two netlists, passed every run on both, from
  every start (24 items); it failed only on the two pending rows, which that
  checkout still held.
- setup: commit 2ed2b97 (write data without the issue decision).
- slew: the 95-load net ``net18424`` (driver ``place18425``, BUFx10) and
  the 31-load ``net15445`` met the limit on estimated wires. Commit
  7b36e74 gives design repair a 30% slew and 20% capacitance margin.
- clock-pin slew: ``clknet_3_2_0_u_pipe.buffer_clock``, an upper level of
  the tree under the gate of ``u_pipe.buffer_clock`` (98 registers, under
  the cloning threshold of 100), drives 9 sinks spread over 130 um. No fix
  has been made.
- SLVT clock cells: commit 1b81d34 swaps them for LVT after the tree.
- hold at the ports: not yet diagnosed beyond the paths named above.

None of these fixes has been through a run.
