# STAGE_ODB, STAGE_SDC, PARASITICS and CLOCK_TREE_BUILT as for scripts/worst_paths.tcl. Without PATHS_IN the
# worst PATH_COUNT endpoints are traced; with PATHS_IN, the table that another stage wrote, the same paths are
# found again by startpoint, every through-pin and endpoint, and PATHS_OUT.compare gives each change as the
# listed stage less this one. PATHS_OUT.txt is the table, PATHS_OUT.rpt the tool's reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
    source $::env(FLOW_SDC_FILE)
    set_wire_rc -clock -layer M6
}
set parasitics $::env(PARASITICS)
estimate_parasitics -$parasitics

set ::block [ord::get_db_block]
set ::units [expr {double([$::block getDbUnitsPerMicron])}]
set ::scene [sta::cmd_scene]
set ::parasitics $parasitics
set ::stage [file rootname [file tail $::env(STAGE_ODB)]]
set stage $::stage
set out $::env(PATHS_OUT)
set ::routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend ::routing_layers [list [$layer getNumber] [$layer getName]]
    }
}

source [file join [file dirname [info script]] pin_object.tcl]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc figure {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

proc change {a b} {
    return [expr {[string is double -strict $a] && [string is double -strict $b] ? [format %+.1f [expr {$a - $b}]] : "-"}]
}

# net: wire capacitance, pin bounding box, and length, as placement estimates it or by layer from the global route
proc net_figures {name} {
    set escaped [regsub -all {([][])} $name {\\\1}]
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        set net [sta::find_net $escaped]
    }
    set dbnet [$::block findNet $name]
    if {$dbnet eq "NULL"} {
        set dbnet [$::block findNet $escaped]
    }
    if {$net eq "NULL" || $dbnet eq "NULL"} {
        return [list - - - -]
    }
    set wire [expr {[$net wire_capacitance $::scene max] * 1e15}]
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$dbnet getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl 0
    if {[llength $xs] > 1} {
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::units}]
    }
    if {$::parasitics eq "global_routing"} {
        set lengths [grt::route_layer_lengths $dbnet]
        set total 0.0
        set layers {}
        foreach layer $::routing_layers {
            lassign $layer number layer_name
            set length [expr {[lindex $lengths $number] / $::units}]
            if {$length > 0} {
                lappend layers $layer_name=[format %.1f $length]
                set total [expr {$total + $length}]
            }
        }
        return [list [format %.2f $wire] [format %.1f $hpwl] [format %.1f $total] [join $layers ,]]
    }
    if {[$dbnet getSigType] eq "CLOCK"} {
        set per_meter [est::wire_clk_capacitance $::scene]
    } else {
        set per_meter [est::wire_signal_capacitance $::scene]
    }
    set length [expr {$wire * 1e-15 / $per_meter * 1e6}]
    return [list [format %.2f $wire] [format %.1f $hpwl] [format %.1f $length] steiner]
}

proc location {instance} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [regsub -all {([][])} $instance {\\\1}]]
    }
    if {$inst eq "NULL"} {
        return [list - -]
    }
    lassign [$inst getLocation] x y
    return [list [format %.2f [expr {$x / $::units}]] [format %.2f [expr {$y / $::units}]]]
}

# the paths to trace
set wanted {}
if {[info exists ::env(PATHS_IN)] && $::env(PATHS_IN) ne ""} {
    set handle [open $::env(PATHS_IN)]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            stage { set listed_stage [lindex $fields 1] }
            path { dict set wanted [lindex $fields 1] [lrange $fields 2 end] }
            through { dict set throughs [lindex $fields 1] [lrange $fields 2 end] }
        }
    }
    close $handle
    set listed [dict keys $wanted]
} else {
    set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
    set listed {}
    set id 0
    foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack] 0 [expr {$count - 1}]] {
        incr id
        # the path's pins run from the endpoint back to the clock port; the data path starts at the launching clock pin
        set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
        set start [get_full_name [get_property $path_end startpoint]]
        set first [lsearch -exact $pins $start]
        if {[get_property [pin_object $start] direction] eq "output"} {
            incr first -1
            set start [lindex $pins $first]
        }
        set through {}
        foreach pin [lrange $pins [expr {$first + 1}] end-1] {
            if {[get_property [pin_object $pin] direction] eq "input"} {
                lappend through $pin
            }
        }
        dict set wanted $id [list $start [lindex $pins end] [$path_end end_transition]]
        dict set throughs $id $through
        lappend listed $id
    }
}

set table [open $out.txt w]
set report $out.rpt
file delete $report
puts $table [join [list stage $stage $parasitics] \t]
set traced {}
foreach id $listed {
    lassign [dict get $wanted $id] start end transition
    set arguments [list -path_delay max -from [pin_object $start]]
    foreach pin [dict get $throughs $id] {
        lappend arguments -through [pin_object $pin]
    }
    lappend arguments [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}] [pin_object $end]
    set path_end [lindex [find_timing_paths {*}$arguments] 0]

    # a repair in between may have changed the cells on the path, so the worst path between the same registers stands in
    if {$path_end eq ""} {
        set arguments [list -path_delay max -from [pin_object $start] -to [pin_object $end]]
        set path_end [lindex [find_timing_paths {*}$arguments] 0]
        puts $table [join [list changed $id $start $end] \t]
    }
    if {$path_end eq ""} {
        puts $table [join [list missing $id $start $end] \t]
        continue
    }
    lappend traced $id

    # the report that follows frees the path, so its figures are kept first
    set figures [list [ps [$path_end slack]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]]]
    set capture [ps [$path_end target_clk_delay]]
    set setup [ps [$path_end margin]]

    set scratch $out.path
    report_checks {*}$arguments -format full_clock_expanded -fields {slew cap fanout input_pin net} -digits 1 > $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    set appended [open $report a]
    puts $appended "path $id"
    puts -nonewline $appended $text
    close $appended

    # rows of the report: launch clock, data path, capture clock
    set section launch
    set input ""
    set rows {}
    set launch 0.0
    set pessimism 0.0
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> pessimism]} {
            continue
        }
        if {[string match "*data required time*" $line]} {
            break
        }
        if {[regexp {^\s*(.*\S)\s+\(net\)\s*$} $line -> net]} {
            if {[info exists pending]} {
                lassign $pending kind instance master in_pin in_slew wire_delay cell_delay out_slew load fanout
                lassign [location $instance] x y
                lappend rows [join [concat [list $kind $id $instance $master $x $y $in_pin $in_slew $wire_delay \
                    $cell_delay $out_slew $load $fanout $net] [net_figures $net]] \t]
                unset pending
            }
            continue
        }
        if {![regexp {^\s*([-0-9. ]+?)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> numbers edge pin master]} {
            continue
        }
        set numbers [regexp -all -inline {\S+} $numbers]
        if {$section eq "launch" && $pin eq $start} {
            set section data
            set launch [lindex $numbers end]
        }
        set kind [expr {$section eq "data" ? "cell" : $section}]
        if {[llength $numbers] == 3} {
            lassign $numbers slew delay time
            set input [list $pin $slew $delay]
            if {$pin eq $end} {
                lassign [location [file dirname $pin]] x y
                lappend rows [join [list end $id [file dirname $pin] $master $x $y $pin $slew $delay] \t]
            }
            continue
        }
        if {$master in {in out}} {
            lassign [lrange $numbers end-4 end] fanout load slew delay time
            set pending [list $kind $pin port - - 0.0 $delay $slew $load $fanout]
            continue
        }
        lassign [lrange $numbers end-4 end] fanout load slew delay time
        if {[llength $numbers] == 4} {
            set fanout -
            lassign $numbers load slew delay time
        }
        set instance [file dirname $pin]
        lassign $input in_pin in_slew wire_delay
        set pending [list $kind $instance $master [file tail $in_pin] $in_slew $wire_delay $delay $slew $load $fanout]
    }
    puts $table [join [concat path $id $start $end $transition $figures $launch $capture $setup $pessimism] \t]
    puts $table [join [concat through $id [dict get $throughs $id]] \t]
    puts $table [join $rows \n]
}
close $table
file delete $out.path

# comparison with the listed stage, change = listed stage less this stage
if {[info exists listed_stage]} {
    proc read_table {file} {
        set rows {}
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            set kind [lindex $fields 0]
            if {$kind eq "path"} {
                dict set rows "[lindex $fields 1] path" [lrange $fields 2 end]
            } elseif {$kind in {cell launch capture end}} {
                dict lappend rows "[lindex $fields 1] $kind" [lrange $fields 2 end]
            }
        }
        close $handle
        return $rows
    }
    set other [read_table $::env(PATHS_IN)]
    set this [read_table $out.txt]
    set compare [open $out.compare w]
    puts $compare "change = $listed_stage less $stage, ps"
    foreach id $traced {
        if {![dict exists $other "$id path"]} continue
        lassign [dict get $other "$id path"] start end transition slack_a arrival_a required_a launch_a capture_a setup_a \
            pessimism_a
        lassign [dict get $this "$id path"] - - - slack_b arrival_b required_b launch_b capture_b setup_b pessimism_b
        set sums {}
        foreach rows [list $other $this] {
            set cells 0.0
            set wires 0.0
            foreach row [dict get $rows "$id cell"] {
                set cells [expr {$cells + [lindex $row 7]}]
                set wires [expr {$wires + [lindex $row 6]}]
            }
            foreach row [dict get $rows "$id end"] {
                set wires [expr {$wires + [lindex $row 6]}]
            }
            lappend sums $cells $wires
        }
        lassign $sums cells_a wires_a cells_b wires_b
        puts $compare ""
        puts $compare "path $id: $start -> $end"
        puts $compare [format "  %-22s %9s %9s %8s" "" $listed_stage $stage change]
        foreach {label a b} [list slack $slack_a $slack_b "launch clock" $launch_a $launch_b \
                "data cells" $cells_a $cells_b "data wires" $wires_a $wires_b \
                "capture clock" $capture_a $capture_b "setup" $setup_a $setup_b \
                "pessimism removed" $pessimism_a $pessimism_b] {
            puts $compare [format "  %-22s %9.1f %9.1f %+8.1f" $label $a $b [expr {$a - $b}]]
        }
        set rows_b {}
        foreach row [dict get $this "$id cell"] {
            dict set rows_b [lindex $row 0] $row
        }
        puts $compare [format "  %-36s %-22s %7s %7s %7s %7s %6s %6s %7s %7s %7s" instance master \
            cell wire slew_in load length length change_c change_w moved]
        foreach row [dict get $other "$id cell"] {
            lassign $row instance master x_a y_a - slew_a wire_a cell_a - load_a - net - - length_a layers
            if {![dict exists $rows_b $instance]} {
                puts $compare "  $instance ($master) not on the path in $stage"
                continue
            }
            lassign [dict get $rows_b $instance] - master_b x_b y_b - slew_b wire_b cell_b - load_b - - - - length_b
            set moved [expr {($x_a eq "-" || $x_b eq "-") ? "-" : [format %.1f [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]]}]
            puts $compare [format "  %-36s %-22s %7s %7s %7s %7s %6s %6s %7s %7s %7s %s" \
                $instance [expr {$master eq $master_b ? $master : "$master<$master_b"}] [figure $cell_a] [figure $wire_a] \
                [figure $slew_a] [figure $load_a] $length_a $length_b [change $cell_a $cell_b] [change $wire_a $wire_b] \
                $moved $layers]
        }
    }
    close $compare
}
