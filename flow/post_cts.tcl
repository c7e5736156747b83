set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Each macro gets a leaf buffer of its own, beside the one that drove its stand-in and fed from the same net, so
# that its pins see the registers' buffer levels. The tree builder clusters several stand-ins onto one leaf, and
# 25 fF a pin on that leaf broke the clock slew limit.
foreach item $::macro_clock_stand_ins {
    lassign $item stand_in pins
    set macro [[lindex $pins 0] getInst]
    set leaf [[$stand_in findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        utl::error FLW 754 "[$stand_in getName] lost its clock net"
    }
    odb::dbInst_destroy $stand_in
    set driver [driver_of $leaf]
    set source_net $leaf
    set master NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set master [[$driver getInst] getMaster]
        set source_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$master eq "NULL"} {
        foreach iterm $pins {
            $iterm connect $leaf
        }
        utl::info FLW 755 "[$macro getName]: clock pins on [$leaf getName]"
        continue
    }
    set name [regsub -all {[.\[\]]} [$macro getName] _]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 755 "[$macro getName]: clock pins on [$buffer getName] ([$master getName]) from [$source_net getName]"
}
detailed_placement {*}$::env(LEGALIZE_ARGS)
global_connect

# The tree builder's repair of the root net from the clk pin takes buffers from the whole library, and chose
# SLVT ones in route-2 and later, against the rule of LVT and RVT clock cells. Each SLVT cell on a clock
# network is swapped for its LVT twin, which has the same footprint.
proc clock_network_cells {net cells} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[lsearch -exact $cells $inst] >= 0} {
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set cells [clock_network_cells [$output getNet] $cells]
            }
        }
    }
    return $cells
}
set swapped 0
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    foreach inst [clock_network_cells $net {}] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} {
            continue
        }
        set twin [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
        if {$twin eq "NULL"} {
            utl::error FLW 759 "no LVT twin for clock cell [$inst getName] ($name)"
        }
        $inst swapMaster $twin
        incr swapped
    }
}
utl::info FLW 760 "$swapped SLVT clock cells swapped for LVT"

# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# A macro whose clock arrives later than the registers' mean takes its buffer's input from one level nearer the
# root, until it is no longer late or the root is reached. A late macro clock costs its read paths the same
# amount of setup, which no data-path repair can return.
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
set register_pins [get_pins -hierarchical */CLK -filter "is_register_clock == 1"]
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $register_pins]}]
utl::info FLW 757 [format "mean register clock arrival %.1f ps over %d registers" $register_mean [llength $register_pins]]
foreach item $::macro_clock_stand_ins {
    set macro [[lindex $item 1 0] getInst]
    set pin [$macro getName]/[[[lindex $item 1 0] getMTerm] getName]
    set buffer [$block findInst clkbuf_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
    if {$buffer eq "NULL"} {
        continue
    }
    set before [clock_arrival $pin]
    while {[clock_arrival $pin] > $register_mean + $::env(MACRO_CLOCK_TOLERANCE)} {
        set source [[$buffer findITerm A] getNet]
        set driver [driver_of $source]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        estimate_parasitics -placement
    }
    utl::info FLW 758 [format "%s: clock arrival %.1f ps, %.1f before balancing" $pin [clock_arrival $pin] $before]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# setup first, with the delay cells still barred
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

# hold, with the delay cells freed for this repair only
unset_dont_use $::env(HOLD_FIX_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement {*}$::env(LEGALIZE_ARGS)
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
