=================
First synthesis
=================

The full RTL at WINDOW_DEPTH 128 was synthesized by the flow (Yosys with the project's settings, slow corner, LVT first). The planned size is about 50,000 cells, and the window depth may be set from 64 to 128 to come near it. At 128 the count is within 1% of the plan, so the depth stays at its planned value and nothing was added or removed to reach a size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 50,298
   * - flip-flops (DFFHQNx1 before the scan swap)
     - 6,878
   * - clock gates (ICGx1)
     - 92
   * - macros
     - 16
   * - standard-cell area
     - 6,148 um2
   * - macro area
     - 24,666 um2

By unit, from a separate hierarchical synthesis of each unit to RVT cells at the slow corner (not timing driven, so an estimate of the split only):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - event_intake
     - 4,234
     - 1,029
   * - context_pipeline (with sack_window)
     - 24,778
     - 2,646
   * - retransmit_regen
     - 6,445
     - 985
   * - timer_scan
     - 7,099
     - 1,712
   * - ring_node
     - 1,855
     - 478

The flip-flop count is below the plan's estimate of about 8,500, so the 24 scan chains hold 286 or 287 flip-flops each instead of about 350.

The depth 64 alternative was synthesized for the context pipeline alone: 20,198 cells against 27,390 at depth 128, which would take the block to about 43,000 cells. It is not used.
