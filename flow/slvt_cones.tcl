# The cones of the design's critical registers are mapped to SLVT where their placed slack is short, worst
# first, while the SLVT share stays a reserve below its limit for the repairs of later stages.
if {[llength $::env(SLVT_CONE_REGISTERS)] == 0} {
    utl::info FLW 789 "SLVT cones: SLVT_CONE_REGISTERS is empty, no cone mapped"
    return
}
estimate_parasitics -placement

set cone_pins [get_pins -of_objects [get_cells $::env(SLVT_CONE_REGISTERS)] -filter "direction==input"]
if {[llength $cone_pins] == 0} {
    utl::error FLW 790 "SLVT_CONE_REGISTERS ($::env(SLVT_CONE_REGISTERS)) matches no register"
}

# logic instances and SLVT ones, counted as the VT share check counts them
set block [ord::get_db_block]
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} continue
    incr logic
    if {$flavour eq "SL"} {
        incr slvt
    }
}
set allowed [expr {int(($::env(SLVT_MAX_PERCENT) - $::env(SLVT_CONE_RESERVE)) * $logic / 100.0) - $slvt}]

# candidates on short paths, with their SLVT twin
set candidates {}
foreach cell [get_fanin -to $cone_pins -flat -only_cells] {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
    set twin_cell [get_lib_cells -quiet */$twin]
    if {$twin_cell eq "" || [get_property [lindex $twin_cell 0] dont_use]} continue
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst < $::env(SLVT_CONE_SLACK)} {
        lappend candidates [list $worst [get_full_name $cell] $twin]
    }
}

set swapped 0
foreach candidate [lsort -real -index 0 $candidates] {
    if {$swapped >= $allowed} break
    lassign $candidate slack name twin
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr swapped
}
utl::info FLW 791 [format "SLVT cones: %d cells under %s ps, %d mapped to SLVT (room for %d), SLVT %d of %d logic instances" \
    [llength $candidates] $::env(SLVT_CONE_SLACK) $swapped $allowed [expr {$slvt + $swapped}] $logic]
