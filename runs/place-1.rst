=====================================
place-1: detailed placement failed
=====================================

The first run of the full design through placement stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_place.tcl, 38 DPL-0036

Global placement had reached 28.7% utilization of the placeable area and had left cells in the channels between the facing macro pairs, where the layout picture showed them against the macro halos. The run was stopped there and the blockage and halo script (flow/blockages.tcl) and the placement settings in flow/config.mk were revised before the next run, which placed legally (see place-2).

Not run: timing, clock tree, routing.
