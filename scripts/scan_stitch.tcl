set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list $inst $x $y]
    }
}
set total [llength $registers]
if {$total < $chains} {
    utl::error FLW 730 "scan stitch found $total scan flip-flops for $chains chains"
}

# Each chain takes one strip of the die, west to east, with equal counts. It runs north along the
# west half of its strip and back south along the east half, so both ends lie near the south pins.
set registers [lsort -integer -index 1 $registers]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $registers $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set going [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set coming [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend order [lmap entry [concat $going $coming] {lindex $entry 0}]
}

# Every chain ends on a core register outside the synchronizers. A register of another clock domain
# (SCAN_INNER_CLOCK_PORTS) or a synchronizer register on scan_out would put a clock crossing, or a
# metastable value, on a port timed by the main clock.
proc inner_registers {} {
    set found [dict create]
    set pending {}
    foreach port $::env(SCAN_INNER_CLOCK_PORTS) {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 733 "clock port $port of SCAN_INNER_CLOCK_PORTS has no net"
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set found [$inst getName] 1
            if {[string match SDFH* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}
# ORFS sources this file inside a procedure, so the set is kept in the global namespace.
set ::scan_inner_registers [inner_registers]
proc may_end {inst} {
    foreach pattern $::env(SCAN_SYNC_STAGES) {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return [expr {![dict exists $::scan_inner_registers [$inst getName]]}]
}

# A chain also starts on a register of the main clock. Behind scan_in, the scan data of a register of another
# domain is bound in the functional mode by its crossing's bound, which counts the port's budget and the clock
# arrival, and needs hold delay in shift mode; in run signoff-2 no delay fitted both for the ring domain. The
# nearest later register of the main clock is swapped to the start.
set order [lmap chain $order {
    set first 0
    while {$first < [llength $chain] - 1 && [dict exists $::scan_inner_registers [[lindex $chain $first] getName]]} {
        incr first
    }
    if {$first != 0} {
        set moved [lindex $chain $first]
        set chain [lreplace $chain $first $first [lindex $chain 0]]
        set chain [lreplace $chain 0 0 $moved]
    }
    set chain
}]

set order [lmap chain $order {
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && ![may_end [lindex $chain $swap]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap [lindex $chain $last]]
        set chain [lreplace $chain $last $last $moved]
    }
    set chain
}]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 731 "scan port $name has no net"
    }
    return [$bterm getNet]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Each scan port gets a buffer of its own beside the pin, as every other port has from the flow.
proc port_buffer {port input output} {
    set block [ord::get_db_block]
    set name "[regsub -all {[][]} $port _]buffer"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [ord::get_db_core]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan_in: the RTL leaves it unread, so the chain starts behind a new buffer
proc scan_in_net {name} {
    set net [port_net $name]
    if {[llength [input_loads $net]] > 0} {
        utl::error FLW 732 "$name already drives [llength [input_loads $net]] pins"
    }
    set buffered [odb::dbNet_create [ord::get_db_block] "[regsub -all {[][]} $name _]buffered"]
    port_buffer $name $net $buffered
    return $buffered
}

# scan_out: the RTL ties it low. The chain's last QN takes the tie's place, behind the port's
# buffer when synthesis already put one there, else behind a new one.
proc connect_scan_out {name qn_net} {
    set net [port_net $name]
    set buffer_input ""
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 733 "$name has no driver to replace"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            if {$buffer_input eq ""} {
                odb::dbInst_destroy $inst
                port_buffer $name $qn_net $net
                return
            }
            $buffer_input disconnect
            $buffer_input connect $qn_net
            if {[llength [input_loads $net]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            return
        }
        if {![string match BUF* $master]} {
            utl::error FLW 734 "$name is driven by $master, not by the tie that scan replaces"
        }
        set buffer_input [$inst findITerm A]
        set net [$buffer_input getNet]
    }
    utl::error FLW 735 "$name: no tie found behind its buffers"
}

# stitch
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [scan_in_net "scan_in\[$chain\]"]
    foreach inst [lindex $order $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "scan_out\[$chain\]" $previous
    lappend lengths [llength [lindex $order $chain]]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 736 "scan stitch: $total flip-flops in $chains chains of $shortest to $longest"
if {100.0 * ($longest - $shortest) / $shortest > $::env(SCAN_BALANCE_PERCENT)} {
    utl::error FLW 737 "scan chains differ by more than $::env(SCAN_BALANCE_PERCENT)%"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    puts $report [format "%2d %4d %s %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
