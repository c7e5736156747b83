# usage: DESIGN_NAME=name ODB=4_cts.odb CORNER=WC|BC [SDC=constraints/NAME_func.sdc] [SPEF=6_final.spef] [RC_TCL="files"]
#        [CLOCK=clk] [INSERTION_LIMIT_PS=350] [SKEW_LIMIT_PS=80] openroad -no_init -exit scripts/clock_tree.tcl
set design $::env(DESIGN_NAME)

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set odb [setting ODB ""]
set sdc [setting SDC $root/constraints/${design}_func.sdc]
set spef [setting SPEF ""]
set clock_name [setting CLOCK clk]
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set skew_limit [setting SKEW_LIMIT_PS 80]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set rc_files [setting RC_TCL $platform/setRC.tcl]

foreach {name path} [list ODB $odb SDC $sdc] {
    if {$path eq "" || ![file exists $path]} {
        fail "$name is not set or names no file ($path)"
    }
}
if {$spef ne "" && ![file exists $spef]} {
    fail "SPEF $spef does not exist"
}

# corner: WC is the kit's SS library, BC its FF library
set corner [string toupper [setting CORNER ""]]
switch -- $corner {
    SS { set corner WC }
    FF { set corner BC }
}
if {$corner ni {WC BC}} {
    fail "CORNER must be WC (SS) or BC (FF), not '$corner'"
}
set process [dict get {WC SS BC FF} $corner]

read_db $odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $platform $corner} libraries]} {
    fail $libraries
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc
if {[get_clocks -quiet $clock_name] eq ""} {
    fail "the SDC defines no clock $clock_name"
}
set_propagated_clock [all_clocks]
# Insertion delay and skew are nominal figures, so the SDC's OCV derates are taken off.
unset_timing_derate
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    foreach file $rc_files {
        if {![file exists $file]} {
            fail "RC file $file does not exist"
        }
        source $file
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement ([join $rc_files {, }])"
}

# clock pins of every register, clock gate and macro
set clock_pin [dict create]
set sinks {}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach iterm [$inst getITerms] {
        set key $master_name/[[$iterm getMTerm] getName]
        if {![dict exists $clock_pin $key]} {
            set port [get_lib_pins -quiet */$key]
            dict set clock_pin $key [expr {$port ne "" && [get_property [lindex $port 0] is_clock]}]
        }
        if {![dict get $clock_pin $key]} continue
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match ICG* $master_name]} {
            set kind gate
        } else {
            set kind register
            incr registers
        }
        lappend sinks [list $kind [$inst getName]/[[$iterm getMTerm] getName] $iterm]
    }
}
if {$registers == 0} {
    fail "no register clock pin in $odb"
}

# arrivals of the clock's rising edge, every sink on some clock
set arrivals {}
set unclocked {}
set other_clock 0
foreach sink $sinks {
    lassign $sink kind name iterm
    set pin [get_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {$clock_name ni $clocks} {
        incr other_clock
        continue
    }
    if {[llength $clocks] > 1} {
        fail "$name is clocked by [join $clocks {, }], so its $clock_name arrival is ambiguous"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at $name ($arrival)"
    }
    lappend arrivals [list $arrival $kind $name]
}

# the tree itself: buffers and inverters between the clock port and its sinks
set sources [get_property [get_clocks $clock_name] sources]
if {[llength $sources] != 1} {
    fail "$clock_name has [llength $sources] source pins, not one port"
}
set port [$block findBTerm [get_name [lindex $sources 0]]]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "the source of $clock_name is no connected port of $odb"
}
set tree_cells 0
set widest_net 0
set pending [list [$port getNet]]
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set widest_net [expr {max($widest_net, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[dict get $clock_pin $master_name/[[$iterm getMTerm] getName]] && ![string match ICG* $master_name]} continue
        if {[regexp {^(BUF|CKINV|INV)} $master_name]} {
            incr tree_cells
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Stage delays of the budget, from each register's clock path traced back to the port. The stages end at the
# root buffer's output (root), the split buffer's input (trunk), the tap buffer's input (split and branch), the
# node's input (tap) and output (node, a clock gate or group buffer) and the register pin (leaves), as the plan's
# insertion lines count them.
proc input_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [$iterm getNet]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set stage_names {root trunk branch tap node leaves}
set stage_lines [dict create root 45 trunk 60 branch 95 tap 45 node 40 leaves 45]
set budget [tcl::mathfunc::double [expr [join [dict values $stage_lines] +]]]
set stage_sums [dict create]
set stage_worst [dict create]
set traced 0
set untraced 0
foreach arrival $arrivals {
    lassign $arrival time kind name
    if {$kind ne "register"} continue
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set net [input_net_of $inst]
    set marks [dict create leaves $time]
    set steps 0
    while {$net ne "NULL" && $steps < 40} {
        incr steps
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set cell_name [$cell getName]
        set master_name [[$cell getMaster] getName]
        set output [get_property [get_pins $cell_name/[[$driver getMTerm] getName]] arrival_max_rise]
        if {[string match ICG* $master_name] || [string match clock_group_* $cell_name]} {
            if {![dict exists $marks node]} {
                dict set marks node $output
                set input_net [input_net_of $cell]
                foreach iterm [$cell getITerms] {
                    if {[$iterm getNet] eq $input_net && [$iterm isInputSignal]} {
                        dict set marks tap [get_property [get_pins $cell_name/[[$iterm getMTerm] getName]] arrival_max_rise]
                    }
                }
            }
        } elseif {[string match clock_tap_* $cell_name]} {
            dict set marks branch [get_property [get_pins $cell_name/A] arrival_max_rise]
        } elseif {[regexp {^clock_trunk_(split|west|band)(_[0-9]+)?$} $cell_name]} {
            dict set marks trunk [get_property [get_pins $cell_name/A] arrival_max_rise]
        } elseif {$cell_name eq "clock_trunk_root"} {
            dict set marks root $output
        }
        set net [input_net_of $cell]
    }
    if {[dict size $marks] != [llength $stage_names]} {
        incr untraced
        continue
    }
    incr traced
    set previous 0.0
    set delays {}
    foreach stage $stage_names {
        set delay [expr {[dict get $marks $stage] - $previous}]
        set previous [dict get $marks $stage]
        lappend delays $delay
        if {![dict exists $stage_sums $stage]} {
            dict set stage_sums $stage 0.0
        }
        dict set stage_sums $stage [expr {[dict get $stage_sums $stage] + $delay}]
        if {![dict exists $stage_worst $stage] || $delay > [dict get $stage_worst $stage]} {
            dict set stage_worst $stage $delay
        }
    }
    if {![info exists latest_stages] || $time > [lindex $latest_stages 0]} {
        set latest_stages [list $time $name $delays]
    }
}
puts "clock_tree: stages over $traced registers traced to the port, $untraced with a stage missing"
puts [format "%-10s %10s %10s %10s %10s" stage "mean (ps)" "max (ps)" "latest (ps)" "line (ps)"]
if {$traced} {
    foreach stage $stage_names delay [lindex $latest_stages 2] {
        puts [format "%-10s %10.1f %10.1f %10.1f %10s" $stage [expr {[dict get $stage_sums $stage] / $traced}] \
            [dict get $stage_worst $stage] $delay [dict get $stage_lines $stage]]
    }
    puts [format "%-10s %10s %10s %10.1f %10.0f" total "" "" [lindex $latest_stages 0] $budget]
    puts "clock_tree: latest register traced, [lindex $latest_stages 1]"
}

# report
set failures {}
puts "clock_tree: corner $corner ($process), clock $clock_name, [llength $libraries] libraries, parasitics $parasitics"
puts "clock_tree: $tree_cells buffers and inverters in the tree, widest clock net [expr {$widest_net - 1}] loads"
puts [format "%-10s %7s %10s %10s %10s" kind sinks "min (ps)" "mean (ps)" "max (ps)"]
foreach kind {register gate macro sinks} {
    set times {}
    foreach arrival $arrivals {
        if {($kind eq "sinks" && [lindex $arrival 1] ne "gate") || [lindex $arrival 1] eq $kind} {
            lappend times [lindex $arrival 0]
        }
    }
    if {[llength $times]} {
        puts [format "%-10s %7d %10.1f %10.1f %10.1f" $kind [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathfunc::double [expr [join $times +]]] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    } else {
        puts [format "%-10s %7d %10s %10s %10s" $kind 0 - - -]
    }
}
puts "clock_tree: $registers registers, [llength $arrivals] sinks of $clock_name, $other_clock sinks of other clocks, [llength $unclocked] unclocked"

if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock pins with no clock, such as [lrange $unclocked 0 2]"
}
if {[llength $arrivals] == 0} {
    lappend failures "$clock_name reaches no sink"
}
if {[llength $arrivals] + $other_clock < $registers} {
    lappend failures "[expr {[llength $arrivals] + $other_clock}] clocked sinks for $registers registers"
}
if {$tree_cells == 0} {
    lappend failures "no clock tree: $clock_name reaches its sinks through no buffer or inverter"
}
# Clock gates are cells of the tree, so insertion and skew are taken over registers and macros.
set sink_arrivals [lmap arrival $arrivals {expr {[lindex $arrival 1] ne "gate" ? $arrival : [continue]}}]
if {[llength $sink_arrivals]} {
    set ordered [lsort -real -index 0 $sink_arrivals]
    set earliest [lindex $ordered 0]
    set latest [lindex $ordered end]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts "clock_tree: earliest sinks"
    foreach arrival [lrange $ordered 0 2] {
        puts [format "  %8.1f ps  %-8s %s" {*}$arrival]
    }
    puts "clock_tree: latest sinks"
    foreach arrival [lreverse [lrange $ordered end-2 end]] {
        puts [format "  %8.1f ps  %-8s %s" {*}$arrival]
    }
    set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
    puts [format "clock_tree: insertion %.1f ps, limit %s ps, %s" $insertion $insertion_limit $verdict]
    if {$verdict ne "pass"} {
        lappend failures [format "insertion %.1f ps over %s ps at %s" $insertion $insertion_limit [lindex $latest 2]]
    }
    # The plan's stage lines add up to 330 ps at SS, which keeps 20 ps of the limit in reserve.
    if {$corner eq "WC" && [info exists budget]} {
        set verdict [expr {$insertion <= $budget ? "pass" : "FAIL"}]
        puts [format "clock_tree: insertion %.1f ps, stage budget %.0f ps, %s" $insertion $budget $verdict]
        if {$verdict ne "pass"} {
            lappend failures [format "insertion %.1f ps over the stage budget of %.0f ps at %s" $insertion $budget [lindex $latest 2]]
        }
    }
    set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    puts [format "clock_tree: skew %.1f ps, limit %s ps, %s" $skew $skew_limit $verdict]
    if {$verdict ne "pass"} {
        lappend failures [format "skew %.1f ps over %s ps, %s to %s" $skew $skew_limit [lindex $earliest 2] [lindex $latest 2]]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_tree: FAIL $corner $failure"
    }
    exit 1
}
puts "clock_tree: PASS $corner"
