=============================================
place-5: write-data select and queue pointers
=============================================

Two RTL changes answer paths that route-2 reported after the freeze:

- the bank macros' write data and write row are selected by whether the W1
  write is for that bank, so the intake's issue decision no longer reaches
  the 512-bit write multiplexer (sign-off of route-2: -158 ps into
  ``u_pipe.u_bmp3.u_macro`` write data);
- the two spare registers behind the head of the ACK and retransmit queues
  became a two-entry ring with read and write pointers. Every arrival is
  written at the write pointer, and the consumer's ready selects only the
  head register's load and the pointers (global route of route-2: -60.5 ps
  from ``rtx_ready``, which reached about 200 flip-flop inputs). The port
  register stays at the pin.

Before the trial, a bounded equivalence check (Yosys ``miter`` and ``sat``,
24 cycles from reset, width 4, register-file data free) found no difference
between the old and the new queue at their ports. The twelve bench runs
passed with the new RTL. The RTL then went through synthesis and placement
with the flow of commit 1127211 on 4 threads, and the same paths were
reported on both placed databases with placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - path, SS
     - RTL of 1127211 (run signoff-1)
     - new RTL (this trial)
   * - from ``rtx_ready``
     - +148.1 ps
     - +178.6 ps
   * - into the bank macros' write data
     - +199.1 ps (from ``u_intake.issue_qp[1]``)
     - +255.3 ps (from the core reset synchronizer)
   * - worst setup slack (``scripts/worst_paths.tcl``)
     - +107.4 ps, context loop
     - +70.3 ps, context loop (``u_pipe.r_psn_l[1]`` to
       ``u_pipe.c_first_to_end[96]``)

Both targeted paths gained 30 to 56 ps. The worst path of the trial lies in
the context loop, whose logic the change does not touch, and is 37 ps worse
than in the placement of run signoff-1; the cause of that spread between two
placements has not been found.

The RTL of commit 2c393ae, which adds the SACK range check of DR-17 in the
X stage, was placed in the same way. The placement hook reported a worst
slack of +67.2 ps, and ``scripts/worst_paths.tcl`` +62.0 ps from
``u_pipe.x_state[205]`` to ``u_pipe.x_cpl_data[24]`` (24 levels), again in
the context loop. The three placements of this record lie 116.3, 87.2 and
67.2 ps above zero by the hook's figure, so the placement margin of 120 ps
is missed by more with each change; whether the DR-17 term or the spread
between placements causes the last step has not been found.

The same database of 2c393ae then went through the clock tree and global
routing with the flow of 2f11f66 (before the slew margin of 7b36e74), on 4
threads beside other jobs:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (1127211)
     - this trial (2c393ae)
   * - SLVT clock cells swapped for LVT
     - none (no swap yet)
     - 4
   * - mean register clock
     - 452.0 ps
     - 480.0 ps
   * - setup before the tree's repair
     - +10.7 ps
     - -118.2 ps
   * - setup after repair (70 ps margin)
     - -1.2 ps
     - +5.5 ps
   * - hold after repair (20 ps margin)
     - +9.8 ps, 4,070 hold buffers
     - -14.5 ps (``u_ring_reset_sync.stage2`` scan data), 209 hold buffers,
       area +2.4%
   * - clock-tree stage time
     - 15.4 minutes on 8 threads
     - 73.2 minutes on 4 threads
   * - global route
     - no overflow, 1,098,465 um
     - no overflow, 1,294,522 um

On the database before the repair, ``scripts/worst_paths.tcl`` (placement
parasitics, propagated clocks) puts the worst path at -67.8 ps, the
clock-gating check from the input port ``ack_valid`` to the enable of a clone
of the ACK port's clock gate, and the next at -11.9 ps in the context loop
(``u_pipe.c_state[351]`` to ``u_pipe.x_cpl_data[24]``, 37 levels); the
hook's own figure of -118.2 ps was not traced to a path. After the repair the
worst path is +5.5 ps into the intake's continuation queue.

The later mean clock follows from the LVT swap of the root net's buffers and
a different tree. The worse setup before repair, the hold miss left by the
repair and the 18% longer global route have not been diagnosed; this trial
was not routed in detail.
