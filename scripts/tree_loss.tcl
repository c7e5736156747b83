# usage: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/tree_loss.tcl with LOSS_STAGE, STAGE_ODB, STAGE_SDC and LOSS_DIR
#        tclsh scripts/tree_loss.tcl with LOSS_STAGE=summary and LOSS_DIR
# Setup lost between placement and the tree stage, on the worst endpoints after the tree's repair. The stages run in
# this order, each in its own session on the database named:
#   tree        4_cts.odb with the SDC that the stage wrote: the worst PATH_COUNT endpoints at WC and the hold cells on them
#   place       3_place.odb with 3_place.sdc: the same startpoint and endpoint at placement
#   unrepaired  4_1_cts_unrepaired.odb with 3_place.sdc and the flow constraints read again: the hold check that
#               placed each hold cell, with the flow's constraints and with the repair's port margin
#   ports       any stage's database and SDC (SPEF, if given, in place of the placement estimate): the hold slack at BC
#               of every endpoint reached from an input port that the port hold margin covers, in ports_PORTS_TAG.txt
#   summary     plain tclsh: the breakdown in LOSS_DIR/breakdown.txt, and with ports_tree.txt and ports_final.txt
#               the hold that each port endpoint lost between them in LOSS_DIR/port_hold.txt
set stage $::env(LOSS_STAGE)
set directory $::env(LOSS_DIR)
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 20}]
set port_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 30}]

proc is_hold_cell {name} {
    return [regexp {^hold[0-9]+$} $name]
}

proc read_records {file} {
    set records {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lappend records [split $line \t]
    }
    close $handle
    return $records
}

proc write_record {handle args} {
    puts $handle [join $args \t]
}

if {$stage eq "summary" && ![file exists $directory/tree.txt] && ![file exists $directory/ports_final.txt]} {
    error "no tree.txt or ports_final.txt in $directory"
}
if {$stage ni {tree place unrepaired ports summary}} {
    error "LOSS_STAGE must be tree, place, unrepaired, ports or summary, not '$stage'"
}

if {$stage ne "summary"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
    if {$stage eq "unrepaired"} {
        set ::clock_tree_built 1
        source $::env(FLOW_SDC_FILE)
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        if {$stage ne "place"} {
            set_wire_rc -clock -layer M6
        }
        estimate_parasitics -placement
    }
    set block [ord::get_db_block]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    source [file join [file dirname [info script]] pin_object.tcl]

    # input ports that the port hold margin covers
    proc held_input_ports {} {
        set held {}
        foreach port [all_inputs] {
            set excluded 0
            foreach pattern $::env(PORT_HOLD_EXCLUDE) {
                if {[string match $pattern [get_name $port]]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                lappend held $port
            }
        }
        return $held
    }

    # Rows of a full_clock_expanded report, split into launch clock, data and capture clock. Launch is the clock
    # arrival at the launching register or, for a port, at the reference pin of its input delay.
    proc path_figures {arguments start} {
        set scratch $::directory/report.tmp
        report_checks {*}$arguments -format full_clock_expanded -fields {input_pin} -digits 3 > $scratch
        set handle [open $scratch]
        set text [read $handle]
        close $handle
        set figures [dict create launch 0.0 input_delay 0.0 edge 0.0 capture 0.0 crpr 0.0 check 0.0 uncertainty 0.0 \
            max_delay - corner - hold_cells {} text $text]
        set section launch
        foreach line [split $text \n] {
            if {[regexp {^Corner:\s+(\S+)} $line -> corner]} {
                dict set figures corner $corner
                continue
            }
            if {[string match "*data arrival time" $line]} {
                set section capture
                continue
            }
            if {[string match "*data required time" $line]} {
                break
            }
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*\S)\s*$} $line -> delay time description]} {
                continue
            }
            switch -glob -- $description {
                "clock * edge)" {
                    if {$section eq "capture"} {
                        dict set figures edge $time
                    }
                    continue
                }
                "?\ input external delay" - "input external delay" {
                    dict set figures launch [expr {$time - $delay}]
                    dict set figures input_delay $delay
                    set section data
                    continue
                }
                "clock uncertainty" { dict set figures uncertainty $delay; continue }
                "clock reconvergence pessimism" { dict set figures crpr $delay; continue }
                "library setup time" - "library hold time" { dict set figures check $delay; continue }
                "max_delay" - "min_delay" {
                    dict set figures max_delay $delay
                    dict set figures edge $time
                    continue
                }
            }
            if {![regexp {^[\^v]\s+(\S+)\s+\(([^)]+)\)} $description -> pin master]} {
                continue
            }
            if {$section eq "launch"} {
                if {$start ne "" && [file dirname $pin] eq [file dirname $start] && [file dirname $start] ne "."} {
                    dict set figures launch $time
                    set section data
                }
            } elseif {$section eq "data"} {
                set instance [file dirname $pin]
                if {[is_hold_cell $instance] && [file tail $pin] eq "Y"} {
                    dict lappend figures hold_cells [list $instance $master $delay]
                }
            } else {
                dict set figures capture [expr {$time - [dict get $figures edge]}]
            }
        }
        file delete $scratch
        return $figures
    }

    proc ps {seconds} {
        return [format %.2f [expr {$seconds * 1e12}]]
    }
}

# worst endpoints after the tree's repair
if {$stage eq "tree"} {
    set hold_cells 0
    foreach inst [$block getInsts] {
        if {[is_hold_cell [$inst getName]]} {
            incr hold_cells
        }
    }
    set figures {}
    foreach {side scene} {max WC min BC min WC} {
        set path_end [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        lappend figures "$side $scene [ps [$path_end slack]] [get_full_name [get_property $path_end endpoint]]"
    }
    set out [open $directory/stage.txt w]
    puts $out [join [concat [list "hold cells $hold_cells"] $figures] \n]
    close $out

    set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
    set paths {}
    foreach path_end [lrange [find_timing_paths -path_delay max -scenes WC -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
        set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
        set start [get_full_name [get_property $path_end startpoint]]
        set first [lsearch -exact $pins $start]
        set through {}
        foreach pin [lrange $pins [expr {$first + 1}] end-1] {
            if {[get_property [pin_object $pin] direction] eq "input"} {
                lappend through $pin
            }
        }
        lappend paths [list $start [lindex $pins end] [$path_end end_transition] $through [ps [$path_end slack]]]
    }

    set out [open $directory/tree.txt w]
    set searches [dict create]
    set id 0
    foreach path $paths {
        incr id
        lassign $path start end transition through slack
        set arguments [list -path_delay max -scenes WC -from [pin_object $start]]
        foreach pin $through {
            lappend arguments -through [pin_object $pin]
        }
        lappend arguments [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}] [pin_object $end]
        set figures [path_figures $arguments $start]
        set appended [open $directory/tree.rpt a]
        puts $appended "path $id\n[dict get $figures text]"
        close $appended
        write_record $out path $id $start $end $transition $slack [dict get $figures launch] [dict get $figures capture] \
            [dict get $figures crpr] [dict get $figures check] [dict get $figures input_delay] [dict get $figures max_delay]
        write_record $out through $id {*}$through
        foreach cell [dict get $figures hold_cells] {
            write_record $out hold $id {*}$cell
        }

        # each run of hold cells on the path: the pin that drives it, its loads, and the load on this path
        set run {}
        foreach pin [concat $through [list $end]] {
            set instance [file dirname $pin]
            if {[is_hold_cell $instance]} {
                lappend run $instance
                continue
            }
            if {[llength $run] == 0} {
                continue
            }
            set inst [$block findInst [lindex $run 0]]
            set net [[$inst findITerm A] getNet]
            while 1 {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq "" || ![is_hold_cell [[$driver getInst] getName]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$driver eq ""} {
                set source [[lindex [$net getBTerms] 0] getName]
            } else {
                set source [[$driver getInst] getName]/[[$driver getMTerm] getName]
            }

            # the run's hold delays at BC on the shortest path through it to this path's load
            set min_path [list -path_delay min -scenes BC -through [pin_object [lindex $run 0]/A] -through [pin_object $pin]]
            set bc [path_figures $min_path ""]
            set appended [open $directory/tree_min.rpt a]
            puts $appended "path $id run [lindex $run 0]\n[dict get $bc text]"
            close $appended
            set delays [dict create]
            foreach cell [dict get $bc hold_cells] {
                dict set delays [lindex $cell 0] [lindex $cell 2]
            }
            foreach name $run {
                set loads {}
                set pending [list [$block findInst $name]]
                while {[llength $pending]} {
                    set pending [lassign $pending current]
                    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        if {[is_hold_cell [[$iterm getInst] getName]]} {
                            lappend pending [$iterm getInst]
                        } else {
                            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                        }
                    }
                    foreach bterm [[[$current findITerm Y] getNet] getBTerms] {
                        lappend loads [$bterm getName]
                    }
                }
                write_record $out run $id $name $source $pin \
                    [expr {[dict exists $delays $name] ? [dict get $delays $name] : "-"}] {*}$loads
            }
            set run {}
        }
        dict set searches $id [list $arguments $start]
    }

    # the clock arrivals again without derate, for the split into skew and derate
    set_timing_derate -clock -early 1.0
    set_timing_derate -clock -late 1.0
    dict for {id search} $searches {
        set figures [path_figures {*}$search]
        write_record $out clock $id [dict get $figures launch] [dict get $figures capture] [dict get $figures crpr]
    }
    close $out
}

# the same startpoint and endpoint at placement
if {$stage eq "place"} {
    set out [open $directory/place.txt w]
    foreach record [read_records $directory/tree.txt] {
        if {[lindex $record 0] ne "path"} {
            continue
        }
        lassign $record - id start end transition

        # clock gate clones exist only after the tree, so their paths are timed to the original gate
        foreach name {start end} {
            if {[catch {pin_object [set $name]}]} {
                set $name [regsub {_clone[0-9]+/} [set $name] /]
            }
        }
        if {[catch {pin_object $start}] || [catch {pin_object $end}]} {
            write_record $out missing $id $start $end
            continue
        }
        set arguments [list -path_delay max -scenes WC -from [pin_object $start] \
            [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}] [pin_object $end]]
        set path_end [lindex [find_timing_paths {*}$arguments] 0]
        if {$path_end eq ""} {
            write_record $out missing $id $start $end
            continue
        }
        set slack [ps [$path_end slack]]
        set figures [path_figures $arguments $start]
        set appended [open $directory/place.rpt a]
        puts $appended "path $id\n[dict get $figures text]"
        close $appended
        write_record $out path $id $start $end $transition $slack [dict get $figures launch] \
            [dict get $figures capture] [dict get $figures crpr] [dict get $figures check] [dict get $figures input_delay] \
            [dict get $figures max_delay] [ps [get_property [pin_object $end] slack_max]]
    }
    close $out
}

# the hold checks before the repair, with the flow constraints and then with the repair's port margin
if {$stage eq "unrepaired"} {
    set loads {}
    foreach record [read_records $directory/tree.txt] {
        if {[lindex $record 0] eq "run"} {
            foreach pin [concat [lindex $record 4] [lrange $record 6 end]] {
                if {$pin ni $loads} {
                    lappend loads $pin
                }
            }
        }
    }
    set out [open $directory/unrepaired.txt w]
    foreach constraints {flow repair} {
        if {$constraints eq "repair"} {
            set held [held_input_ports]
            set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -min -$port_margin $held
            report_worst_slack -min -digits 1
        }
        foreach record [read_records $directory/tree.txt] {
            if {[lindex $record 0] ne "path"} {
                continue
            }
            lassign $record - id start end
            set arguments [list -path_delay min -from [pin_object $start] -to [pin_object $end]]
            set path_end [lindex [find_timing_paths {*}$arguments] 0]
            if {$path_end eq ""} {
                write_record $out unconstrained $constraints $id
                continue
            }
            set slack [ps [$path_end slack]]
            set origin [expr {[get_property [get_property $path_end startpoint] is_port] ? "port" : "register"}]
            set figures [path_figures $arguments $start]
            write_record $out own $constraints $id $slack $start $end [dict get $figures corner] $origin \
                [dict get $figures launch] [dict get $figures capture] [dict get $figures crpr]
        }
        foreach pin $loads {
            set path_end [lindex [find_timing_paths -path_delay min -through [pin_object $pin]] 0]
            if {$path_end eq ""} {
                write_record $out unconstrained $constraints $pin
                continue
            }
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            set slack [ps [$path_end slack]]
            set origin [expr {[get_property [get_property $path_end startpoint] is_port] ? "port" : "register"}]
            set figures [path_figures [list -path_delay min -through [pin_object $pin]] $start]
            write_record $out load $constraints $pin $slack $start $end [dict get $figures corner] $origin \
                [dict get $figures launch] [dict get $figures capture] [dict get $figures crpr]
        }
    }
    close $out
}

# hold at BC of the endpoints behind the held input ports
if {$stage eq "ports"} {
    set held [held_input_ports]
    set out [open $directory/ports_$::env(PORTS_TAG).txt w]
    foreach path_end [find_timing_paths -path_delay min -scenes BC -from $held -group_path_count 1000000 \
            -endpoint_path_count 1] {
        write_record $out [get_full_name [get_property $path_end endpoint]] \
            [get_full_name [get_property $path_end startpoint]] [ps [$path_end slack]]
    }
    close $out
}

# breakdown of each path's loss, and the check behind each hold cell
if {$stage eq "summary" && [file exists $directory/tree.txt]} {
    set tree [read_records $directory/tree.txt]
    set place [dict create]
    foreach record [read_records $directory/place.txt] {
        if {[lindex $record 0] eq "path"} {
            dict set place [lindex $record 1] [lrange $record 2 end]
        }
    }
    set checks [dict create]
    foreach record [read_records $directory/unrepaired.txt] {
        if {[lindex $record 0] in {load own}} {
            dict set checks [lindex $record 1] [lindex $record 0] [lindex $record 2] [lrange $record 3 end]
        }
    }
    set paths {}
    set runs [dict create]
    set holds [dict create]
    set underated [dict create]
    foreach record $tree {
        set id [lindex $record 1]
        switch [lindex $record 0] {
            path { lappend paths [lrange $record 1 end] }
            run { dict lappend runs $id [lrange $record 2 end] }
            hold { dict set holds $id [lindex $record 2] [lindex $record 4] }
            clock { dict set underated $id [lrange $record 2 end] }
        }
    }

    # delay that the repair had to add on a load pin or on a path to reach its margin
    proc need {constraints kind key} {
        if {![dict exists $::checks $constraints $kind $key]} {
            return -
        }
        return [expr {$::hold_margin - [lindex [dict get $::checks $constraints $kind $key] 0]}]
    }

    set kinds {mean_arrival lateness port_margin shared register unexplained}
    set out [open $directory/breakdown.txt w]
    puts $out [format "%3s %-44s %-22s %8s %8s %7s %7s %7s %7s %7s  %s" id endpoint startpoint place tree loss skew \
        derate hold data "hold cells (check: ps at SS)"]
    set totals [dict create]
    foreach path $paths {
        lassign $path id start end transition slack launch capture crpr check input_delay max_delay
        if {![dict exists $place $id]} {
            puts $out [format "%3s %-44s %-22s missing at placement" $id $end $start]
            continue
        }
        lassign [dict get $place $id] - - - place_slack place_launch place_capture place_crpr place_check
        set loss [expr {$place_slack - $slack}]

        # Skew is the launch less the capture arrival without derate; derate is the rest of the clock part, less
        # the pessimism removed. Placement has ideal clocks, where both are zero.
        lassign [dict get $underated $id] launch_underated capture_underated crpr_underated
        set skew [expr {($launch_underated - $capture_underated - $crpr_underated) - ($place_launch - $place_capture - $place_crpr)}]
        set derate [expr {($launch - $capture - $crpr) - ($launch_underated - $capture_underated - $crpr_underated)}]
        set hold 0.0
        if {[dict exists $holds $id]} {
            foreach {name delay} [dict get $holds $id] {
                set hold [expr {$hold + $delay}]
            }
        }
        set data [expr {$loss - $skew - $derate - $hold}]

        set named {}
        if {[dict exists $runs $id]} {
            set position 0.0
            set previous_load ""
            foreach run [dict get $runs $id] {
                lassign $run name source load bc_delay
                set run_loads [lrange $run 4 end]
                if {$load ne $previous_load} {
                    set position 0.0
                    set previous_load $load
                }
                # The path's own hold check placed the cell if it still needed delay where the cell starts, and
                # otherwise the worst hold path through the cell's loads, a shorter path from the same pin.
                set kind unexplained
                set other ""
                set flow [need flow own $id]
                set repair [need repair own $id]
                if {$repair ne "-" && $flow ne "-" && $repair > $position} {
                    lassign [dict get $checks repair own $id] - - - - origin
                    lassign [dict get $checks flow own $id] - - - - - launch_hold capture_hold
                    if {$origin eq "register"} {
                        set kind register
                    } elseif {$flow > $position} {
                        set kind [expr {$flow - ($capture_hold - $launch_hold) > $position ? "mean_arrival" : "lateness"}]
                    } else {
                        set kind port_margin
                    }
                }
                if {$kind eq "unexplained"} {
                    set worst -
                    foreach other_load $run_loads {
                        set other_need [need repair load $other_load]
                        if {$other_need ne "-" && ($worst eq "-" || $other_need > $worst)} {
                            set worst $other_need
                            set other [lindex [dict get $checks repair load $other_load] 2]
                            set other_load_worst $other_load
                        }
                    }
                    if {$worst ne "-" && $worst > $position} {
                        set kind shared
                        set flow_other [need flow load $other_load_worst]
                        lassign [dict get $checks flow load $other_load_worst] - - - - - launch_hold capture_hold
                        if {$flow_other eq "-" || $flow_other <= $position} {
                            append other ", port_margin"
                        } else {
                            append other [expr {$flow_other - ($capture_hold - $launch_hold) > $position ? ", mean_arrival" : ", lateness"}]
                        }
                    }
                }
                set delay [expr {[dict exists $holds $id $name] ? [dict get $holds $id $name] : 0.0}]
                dict set totals $id $kind [expr {([dict exists $totals $id $kind] ? [dict get $totals $id $kind] : 0.0) + $delay}]
                lappend named [format "%s %s:%.1f%s" $name $kind $delay [expr {$other ne "" ? " ($other)" : ""}]]
                if {$bc_delay ne "-"} {
                    set position [expr {$position + $bc_delay}]
                }
            }
        }
        puts $out [format "%3s %-44s %-22s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $id $end $start $place_slack \
            $slack $loss $skew $derate $hold $data [join $named ", "]]
        dict set totals $id figures [list $place_slack $slack $loss $skew $derate $hold $data $start $end]
    }

    # summary by startpoint group
    puts $out ""
    set groups [dict create]
    foreach id [dict keys $totals] {
        set start [lindex [dict get $totals $id figures] 7]
        dict lappend groups [regsub {\[[0-9]+\]} $start {[*]}] $id
    }
    dict set groups all [dict keys $totals]
    puts $out [format "%-36s %5s %8s %8s %7s %7s %7s %7s  %s" group paths worst "mean loss" skew derate hold data \
        "hold by check (mean ps at SS)"]
    foreach group [dict keys $groups] {
        set ids [dict get $groups $group]
        if {[llength $ids] == 0} {
            continue
        }
        set sums [dict create loss 0.0 skew 0.0 derate 0.0 hold 0.0 data 0.0]
        set worst ""
        foreach id $ids {
            lassign [dict get $totals $id figures] - slack loss skew derate hold data
            foreach name {loss skew derate hold data} {
                dict set sums $name [expr {[dict get $sums $name] + [set $name]}]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            foreach kind $kinds {
                if {[dict exists $totals $id $kind]} {
                    dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + [dict get $totals $id $kind]}]
                }
            }
        }
        set n [llength $ids]
        set by_check {}
        foreach kind $kinds {
            if {[dict exists $sums $kind]} {
                lappend by_check [format "%s %.1f" $kind [expr {[dict get $sums $kind] / $n}]]
            }
        }
        puts $out [format "%-36s %5d %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f  %s" $group $n $worst \
            [expr {[dict get $sums loss] / $n}] [expr {[dict get $sums skew] / $n}] [expr {[dict get $sums derate] / $n}] \
            [expr {[dict get $sums hold] / $n}] [expr {[dict get $sums data] / $n}] [join $by_check ", "]]
    }
    close $out
}

# hold lost by the port endpoints between the tree stage's estimate and the final extraction
if {$stage eq "summary" && [file exists $directory/ports_tree.txt] && [file exists $directory/ports_final.txt]} {
    set tree [dict create]
    foreach record [read_records $directory/ports_tree.txt] {
        dict set tree [lindex $record 0] [lrange $record 1 2]
    }
    set groups [dict create]
    set rows {}
    foreach record [read_records $directory/ports_final.txt] {
        lassign $record end start final
        if {![dict exists $tree $end]} {
            continue
        }
        lassign [dict get $tree $end] tree_start estimate
        set loss [expr {$estimate - $final}]
        lappend rows [list $end $start $tree_start $estimate $final $loss]
        dict lappend groups [regsub {\[[0-9]+\]} $start {[*]}] $loss
        dict lappend groups all $loss
    }
    set out [open $directory/port_hold.txt w]
    puts $out [format "%-22s %6s %9s %9s %9s %9s %9s" port endpoints "mean" "95%" "99%" max "over 20"]
    foreach group [lsort [dict keys $groups]] {
        set losses [lsort -real [dict get $groups $group]]
        set n [llength $losses]
        set over [llength [lmap loss $losses {expr {$loss > 20 ? $loss : [continue]}}]]
        puts $out [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f %9d" $group $n [expr {[tcl::mathop::+ {*}$losses] / $n}] \
            [lindex $losses [expr {int(0.95 * ($n - 1))}]] [lindex $losses [expr {int(0.99 * ($n - 1))}]] \
            [lindex $losses end] $over]
    }
    puts $out ""
    puts $out [format "%-50s %-20s %9s %9s %9s" endpoint port estimate final loss]
    foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 19] {
        lassign $row end start tree_start estimate final loss
        puts $out [format "%-50s %-20s %9.1f %9.1f %9.1f%s" $end $start $estimate $final $loss \
            [expr {$tree_start ne $start ? " (from $tree_start at the tree)" : ""}]]
    }
    puts $out ""
    puts $out [format "%-50s %-20s %9s %9s %9s" endpoint port estimate final loss]
    foreach row [lrange [lsort -real -index 4 $rows] 0 9] {
        lassign $row end start tree_start estimate final loss
        puts $out [format "%-50s %-20s %9.1f %9.1f %9.1f" $end $start $estimate $final $loss]
    }
    close $out
}
