# usage: MODE=routed|global ODB=db WORK=dir openroad -no_init -exit scripts/rc_table.tcl
#        MODE=extract ODB=5_2_route.odb SDC=5_1_grt.sdc WORK=dir openroad -no_init -exit scripts/rc_table.tcl
#        MODE=estimate ODB=5_1_grt.odb SDC=5_1_grt.sdc RC_TCL=table WORK=dir openroad -no_init -exit scripts/rc_table.tcl
# scripts/rc_table.py runs routed and global for the fit, extract and estimate for the check.
proc fail {message} {
    puts "rc_table: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE ""]
set odb [setting ODB ""]
set work [setting WORK ""]
set sdc [setting SDC ""]
set corner [setting CORNER WC]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set rules [setting RCX_RULES $platform/rcx_patterns.rules]

if {$mode ni {routed global extract estimate}} {
    fail "MODE must be routed, global, extract or estimate, not '$mode'"
}
set inputs [list ODB $odb WORK $work]
if {$mode in {extract estimate}} {
    lappend inputs SDC $sdc
}
foreach {name path} $inputs {
    if {$path eq "" || ![file exists $path]} {
        fail "$name is not set or names nothing ($path)"
    }
}

read_db $odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $platform $corner} libraries]} {
    fail $libraries
}
if {$mode in {extract estimate}} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc net_type {net} {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        return clock
    }
    return signal
}

if {$mode in {routed extract}} {
    if {![file exists $rules]} {
        fail "no extraction rules $rules"
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        fail "$odb holds no routed wire"
    }

    # OpenRCX takes via resistance from the technology in the database, and every flow stage that sources the
    # layer table writes the table's via values there. The kit's values are set first, as sign-off does, so that
    # neither the fit nor the check reads back a table of its own.
    set kit_table $platform/setRC.tcl
    if {![file exists $kit_table]} {
        fail "no kit table $kit_table"
    }
    source $kit_table

    # extraction with the kit's rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $work/$mode.spef
    read_spef $work/$mode.spef
}

if {$mode eq "routed"} {
    # per net: routed length on each layer, vias on each cut layer, extracted R and C
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set layers {}
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        switch [$layer getType] {
            ROUTING { lappend layers [$layer getName] }
            CUT { lappend cuts [$layer getName] }
        }
    }
    set handle [open $work/nets.csv w]
    puts $handle [join [concat net type ground_ff coupling_ff resistance_ohm $layers $cuts] ,]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set length [dict create]
        set vias [dict create]
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set cut ""
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] eq "CUT"} {
                            set cut [[$box getTechLayer] getName]
                        }
                    }
                    if {$cut eq ""} {
                        fail "via [$via getName] on [$net getName] has no cut layer"
                    }
                    dict incr vias $cut
                } else {
                    dict incr length [[$shape getTechLayer] getName] [$shape getLength]
                }
            }
        }
        set row [list [$net getName] [net_type $net] [$net getTotalCapacitance] [$net getTotalCouplingCap] \
            [$net getTotalResistance]]
        foreach layer $layers {
            lappend row [expr {[dict exists $length $layer] ? [dict get $length $layer] / $units : 0}]
        }
        foreach cut $cuts {
            lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
        }
        puts $handle [join $row ,]
    }
    close $handle
    puts "rc_table: routed done, [llength [$block getNets]] nets"
    exit 0
}

if {$mode eq "global"} {
    # per net: global-route length on each layer and vias on each cut layer, as the estimate counts them
    set columns {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend columns [list [$layer getNumber] [$layer getName] [$layer getType]]
        }
    }
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set handle [open $work/global_lengths.csv w]
    puts $handle [join [concat net type [lmap column $columns {lindex $column 1}]] ,]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getGuides]] == 0} continue
        set lengths [grt::route_layer_lengths $net]
        set row [list [$net getName] [net_type $net]]
        foreach column $columns {
            lassign $column number name layer_type
            set value [lindex $lengths $number]
            lappend row [expr {$layer_type eq "ROUTING" ? [ord::dbu_to_microns $value] : $value}]
        }
        puts $handle [join $row ,]
        incr count
    }
    close $handle
    if {$count == 0} {
        fail "$odb holds no global route"
    }
    puts "rc_table: global done, $count globally routed nets"
    exit 0
}

if {$mode eq "estimate"} {
    # the global-route stage's estimate: the flow's table and the stage's own global routes
    set table [setting RC_TCL ""]
    if {$table eq "" || ![file exists $table]} {
        fail "RC_TCL names no layer table ($table)"
    }
    source $table
    estimate_parasitics -global_routing -spef_file $work/estimate.spef
}

# cells with signal pins, to show that both databases time the same netlist
set handle [open $work/cells_$mode.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            puts $handle "[$inst getName] [$master getName]"
            break
        }
    }
}
close $handle

# setup slack at every endpoint
set handle [open $work/endpoints_$mode.csv w]
puts $handle "endpoint,slack_ps"
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $handle "[get_full_name $pin],$slack"
        incr count
    }
}
close $handle
if {$count == 0} {
    fail "no constrained endpoint"
}
set worst [sta::worst_slack_cmd max]
set handle [open $work/summary_$mode.txt w]
puts $handle "worst_setup_slack_ps [sta::format_time $worst 3]"
puts $handle "endpoints $count"
close $handle
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $work/paths_$mode.rpt
puts "rc_table: $mode done, $count endpoints, worst setup slack [sta::format_time $worst 3] ps"
