# The detailed placement stage sets no don't-use list, and repair would otherwise pick SLVT registers and barred sizes.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] slvt_cones.tcl]

# The detailed placement step sources the platform's setRC.tcl after loading the design, so the project's table is
# read again here. Without it the placement repair of run signoff-8 timed with the platform's values and left
# +121.8 ps, where the table gives +110.0 ps on the same database.
source $::env(LAYER_PARASITICS_FILE)

# setup repair at the placement margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
utl::info FLW 720 "placement violations after repair: [check_placement -verbose]"

# supplies of the buffers that placement and repair added
global_connect

# Every supply shape must reach the block pins. The check runs here and not after the grid is built, because on the bare grid it reports shapes at the macro pin edges as unconnected that the placed database joins.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        utl::error FLW 740 "the $net grid is not connected: $connected"
    }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
