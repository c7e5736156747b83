# The detailed placement stage sets no don't-use list, and repair would otherwise pick SLVT registers and barred sizes.
set_dont_use $::env(DONT_USE_CELLS)

# setup repair at the placement margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
utl::info FLW 720 "placement violations after repair: [check_placement -verbose]"

# supplies of the buffers that placement and repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
