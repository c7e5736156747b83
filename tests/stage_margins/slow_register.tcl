# usage: ODB=3_place.odb SDC=3_place.sdc PLATFORM_DIR=dir BROKEN=out.odb openroad -no_init -exit tests/stage_margins/slow_register.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. scripts corner_libraries.tcl]
read_corner_libraries $::env(PLATFORM_DIR) WC
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the register at the worst endpoint, moved to the far corner of the die
set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set pin [get_property $path_end endpoint]
set name [get_full_name [get_cells -of_objects $pin]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
}
if {$inst eq "NULL"} {
    puts "no instance at [get_full_name $pin]"
    exit 1
}
set die [$block getDieArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
lassign [$inst getLocation] x y
set new_x [expr {2 * $x < [$die xMin] + [$die xMax] ? [$die xMax] - $inset : [$die xMin] + $inset}]
set new_y [expr {2 * $y < [$die yMin] + [$die yMax] ? [$die yMax] - $inset : [$die yMin] + $inset}]
$inst setPlacementStatus PLACED
$inst setLocation $new_x $new_y
puts "moved [$inst getName] from $x $y to $new_x $new_y"
write_db $::env(BROKEN)
