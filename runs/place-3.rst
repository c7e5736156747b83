===========================================
place-3: placement after the intake fixes
===========================================

Commit ee7b3f0 (RTL of 9ea7f02: sends and ACKs ordered per QP in the intake, FATAL_NAK setting ERROR in its own event) was run from a clean clone by the CI sequence on 8 threads. The same commit on 6 threads gave the same slack. Clock is ideal and macro timing rests on abstract, typical-only views, so slack figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (26b8664)
     - place-3 (ee7b3f0)
   * - cells at synthesis
     - 50,298
     - 53,528
   * - flip-flops
     - 6,878
     - 7,157
   * - core
     - 298.8 x 197.6 um
     - 300.5 x 198.7 um
   * - utilization at the floorplan
     - 53.0%
     - 53.1%
   * - SLVT share, placed
     - 13.0%
     - 12.5%
   * - scan chains
     - 286 to 287
     - 298 to 299
   * - worst setup slack, SS, after repair
     - +23.1 ps
     - +46.5 ps
   * - TNS
     - 0.0
     - 0.0

The intake's per-QP order table and its two send slots add about 280 flip-flops and 3,200 cells. The worst setup paths remain in the context loop at X (from the bypass select in C to ``u_pipe.x_run_valid``, 23 cells), then ``x_state`` and ``x_cpl_data``, then ``u_regen.g1_found_index``. The 120 ps placement margin is missed by 73.5 ps. A separate run of the same RTL with a revised chain-stitching script gave +12.0 ps, so the figure moves by about 35 ps with small changes to the netlist, and the margin work must leave room for that.

Global placement stopped at a density overflow of 0.194 in its routability mode, and in a scratch run of the same flow its congestion estimate had 2.4% of the routing tiles overflowed, around the band between the macro rows. That region must be watched at global route. The early sign-off run passed lock, placement, constrained, exceptions and sdc. The CI sequence took about 40 minutes with other runs on the machine.

Not run: hold repair (ideal-clock hold was -10.4 ps in a scratch run), clock tree, routing, layer RC, IR drop, DRC, LVS.
