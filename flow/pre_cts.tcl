# The platform estimates clock wires at 51 ohm/um, far above M6 and M7, which carry every clock net above the leaves.
set_wire_rc -clock -layer M6

source [file join [file dirname [info script]] clock_gate_split.tcl]

# The clones share their gate's enable and test-enable nets, which now reach across the region, so those nets
# are buffered again. Left alone they reached 1.29 ns of slew at SS in route-2.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The tree builder puts macro clock pins on a macro tree of their own, clocked well before the registers. Each
# macro's clock pins are therefore taken off the net and a stand-in flip-flop is placed at the pins, so that the
# register tree reaches that spot. After the tree is built the pins take the stand-in's leaf net.
set block [ord::get_db_block]
set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set ::macro_clock_stand_ins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set port [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {$port eq "" || ![get_property [lindex $port 0] is_clock]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 750 "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        lappend pins $iterm
    }
    if {[llength $pins] == 0} {
        continue
    }
    set net [[lindex $pins 0] getNet]
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            utl::error FLW 751 "clock pins of [$inst getName] are on different nets"
        }
        $iterm disconnect
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set stand_in [odb::dbInst_create $block $stand_in_master "clock_stand_in_[regsub -all {[.\[\]]} [$inst getName] _]"]
    [$stand_in findITerm CLK] connect $net
    $stand_in setLocation [expr {int($x)}] [expr {int($y)}]
    $stand_in setPlacementStatus PLACED
    lappend ::macro_clock_stand_ins [list $stand_in $pins]
}
# a block without macros has no stand-ins
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$macros > 0 && [llength $::macro_clock_stand_ins] == 0} {
    utl::error FLW 752 "no macro clock pin found"
}
detailed_placement {*}$::env(LEGALIZE_ARGS)
utl::info FLW 753 "[llength $::macro_clock_stand_ins] macros stood in for by flip-flops during the tree build"

source [file join [file dirname [info script]] clock_trunk.tcl]
detailed_placement {*}$::env(LEGALIZE_ARGS)
