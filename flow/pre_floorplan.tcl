set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The floorplan stage sets no don't-use list of its own, and its timing repair would otherwise move registers to SLVT.
set_dont_use $::env(DONT_USE_CELLS)

# synthesized area, with the scan flip-flops that replace the plain ones
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# The outline is fixed at RTL freeze by its row count, so that later netlists change the utilization and not the die.
# Rows come in pairs so that both die sides stay on the grid at 3:2, and the core starts on the site grid.
set row_height 0.27
set site_width 0.054
set margin_y $::env(FLOORPLAN_MARGIN_Y)
set rows $::env(FLOORPLAN_ROWS)
if {$rows % 2} {
    error "FLOORPLAN_ROWS must be even, not $rows"
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$::env(FLOORPLAN_ASPECT) * $die_height}]
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN_X_MIN) / $site_width - 1e-9) * $site_width}]
set core_width [expr {floor(($die_width - $margin_x - $::env(FLOORPLAN_MARGIN_X_MIN)) / $site_width + 1e-9) * $site_width}]
set core_area [expr {$core_width * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/floorplan_area.txt w]
foreach {name value} [list \
        standard_cells_um2 $cell_area scan_growth_um2 $scan_growth macros_um2 $macro_area \
        target_core_um2 $target core_width_um $core_width core_height_um $core_height \
        core_um2 $core_area utilization_percent [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}] \
        die_width_um $die_width die_height_um $die_height] {
    puts $report [format "%-22s %.3f" $name $value]
    puts [format "floorplan: %-22s %.3f" $name $value]
}
close $report
