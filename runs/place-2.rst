==================================
place-2: first legal placement
==================================

The full design (commit 26b8664, WINDOW_DEPTH 128) ran through synthesis, floorplan, power grid, scan swap, global placement with chain stitching, and detailed placement with setup repair, on 8 threads. The same figures came out of two runs at that thread count. The clock is ideal at this stage, and the macro timing rests on abstract, typical-only views, so slack figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 298.8 x 197.6 um (59,062 um2), die 302.9 x 202.0 um
   * - utilization
     - 53.0% (6,148 um2 of cells at synthesis, 501 um2 of scan growth, 24,666 um2 of macros)
   * - global placement overflow at the end
     - 0.189
   * - SLVT share
     - 13.0% of 55,944 logic instances
   * - scan
     - 24 chains, 286 to 287 flip-flops, all 6,878 flip-flops stitched
   * - worst setup slack, slow corner, after repair
     - +23.1 ps
   * - total negative slack
     - 0.0 ps
   * - run time, global placement and detailed placement with repair
     - 8.9 and 5.2 minutes

Repair ran with the 120 ps placement margin of the specification and ended at +23.1 ps, so the margin is missed by 97 ps while the clock itself is met. The repair log names the execute-stage registers as the last endpoints (``u_pipe.x_state``, ``u_pipe.x_cpl_data``), that is the context loop and the completion word formed beside it. The next RTL work is to move the event-only range masks into the C stage and to shorten the execute-stage multiplexer, as the pipeline's own timing estimate suggested, and to report the loop's worst path by stage.

``signoff run --early`` on this database gave lock, placement (taps), constrained, exceptions and sdc all passing. The floorplan and scan checker passed, and its bad-input test caught each of its four broken inputs (narrow channel, signal layers, flipped macro, moved pin).

Not run: hold, clock tree, global and detailed routing, layer RC, IR drop, DRC and LVS.
