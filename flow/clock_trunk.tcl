# Clock distribution above the nodes: a root buffer beside the clock pin, a trunk on M6 and M7 to a split buffer,
# one branch level, and taps that each serve a cluster of nearby nodes. A node is a clock
# gate (or clone), or a group buffer that stands for a gate over ungated registers, so that every register sits
# the same number of levels below a tap. The tree builder is then told to build only below the taps and the
# nodes (-clk_nets), and leaves everything above them as it is. Sourced by pre_cts.tcl after the gates are
# cloned and the macros stood in for; uses sinks_of, split_by_location and centre_of from clock_gate_split.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set largest $::env(CLOCK_GATE_MAX_SINKS)

proc trunk_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 780 "clock trunk cell $name is not in the libraries"
    }
    return $master
}

# Trunk and tap buffers are snapped to the nearest row and site and held FIRM, so that legalization moves the
# cells around them and not the buffers. In run signoff-2 the legalizer moved the band tap 29 um out of the band.
proc hold_at {block inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $row $distance $row_x]
        }
    }
    if {$best eq ""} {
        utl::error FLW 785 "no row for clock buffer [$inst getName]"
    }
    lassign $best row distance row_x
    set box [$row getBBox]
    set origin [$box xMin]
    set site [$row getSpacing]

    # cells that legalization will not move, in this row
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || $other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set start [expr {min(int(round(($row_x - $origin) / double($site))), ([$box xMax] - $origin - $width) / $site)}]
    set placed 0
    for {set step 0} {$step < 2000 && !$placed} {incr step} {
        foreach sites [list [expr {$start + $step}] [expr {$start - $step}]] {
            set left [expr {$origin + $sites * $site}]
            if {$left < $origin || $left + $width > [$box xMax]} continue
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        utl::error FLW 787 "no free sites near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for clock buffer [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
}

proc trunk_buffer {block master name input_net x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    hold_at $block $inst $x $y
    return $net
}

# the clock port and the sinks the tree builder would see on its net
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 781 "no net on the clock port $::env(CLOCK_PORT)"
}
set clk_net [$port getNet]
set pin_x [[$port getBBox] xMin]
set pin_y [[$port getBBox] yMin]

# The west region ends at the west edge of the macros of CLOCK_BAND_MACROS, and the band lies between their two rows.
# With CLOCK_BAND_MACROS empty there is no band, and the west region covers the whole core.
set bank_west ""
set band_bottom ""
set band_top ""
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set banded 0
    foreach pattern $::env(CLOCK_BAND_MACROS) {
        if {[string match $pattern [$inst getName]]} {
            set banded 1
        }
    }
    if {!$banded} {
        continue
    }
    set box [$inst getBBox]
    if {$bank_west eq "" || [$box xMin] < $bank_west} {
        set bank_west [$box xMin]
    }
    if {[$box yMax] < $core_middle && ($band_bottom eq "" || [$box yMax] > $band_bottom)} {
        set band_bottom [$box yMax]
    }
    if {[$box yMin] > $core_middle && ($band_top eq "" || [$box yMin] < $band_top)} {
        set band_top [$box yMin]
    }
}
if {[llength $::env(CLOCK_BAND_MACROS)] == 0} {
    set bank_west [expr {[[$block getDieArea] xMax] + 1}]
} elseif {$bank_west eq "" || $band_bottom eq "" || $band_top eq ""} {
    utl::error FLW 782 "no two rows of macros match CLOCK_BAND_MACROS: no band for the clock trunk"
}

# Each sink is weighted by the registers it clocks, so that a tap sits at the centroid of registers.
proc registers_below {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    return [llength [sinks_of [[$inst findITerm GCLK] getNet]]]
}

set regions [dict create west {} band {}]
foreach iterm [sinks_of $clk_net] {
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [expr {$x < $bank_west ? "west" : "band"}] $iterm
}

# context loop registers
proc loop_register {iterm} {
    foreach pattern $::env(CLOCK_LOOP_REGISTERS) {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Ungated registers and the macros' stand-ins of each region are split by location into groups of at most
# CLOCK_GATE_MAX_SINKS, each under a group buffer at its centre, as the gates' registers are. The loop's ungated
# registers are grouped apart, so that their group buffers can hang on the loop's taps.
set group_master [trunk_master $::env(CLOCK_GROUP_BUFFER)]
set nodes [dict create west {} band {}]
set groups 0
foreach region {west band} {
    set free {}
    set free_loop {}
    foreach iterm [dict get $regions $region] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} {
            dict lappend nodes $region $iterm
        } elseif {[loop_register $iterm]} {
            lappend free_loop $iterm
        } else {
            lappend free $iterm
        }
    }
    set index 0
    foreach group [concat [split_by_location $free_loop $largest] [split_by_location $free $largest]] {
        if {[llength $group] == 0} {
            continue
        }
        lassign [centre_of $group] x y
        set name clock_group_${region}_$index
        set inst [odb::dbInst_create $block $group_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend nodes $region [$inst findITerm A]
        incr index
        incr groups
    }
}

# Taps: the nodes are split by location into clusters of at most CLOCK_TAP_NODES, each under a tap buffer at its
# register centroid. CLOCK_BRANCHES branch buffers, each at the centroid of its taps, hang on the split
# buffer's net. The root sits at the core's nearest point to the pin, and
# its net runs on M6 and M7 to the split, at the register centroid of the whole block.
proc weighted_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm $iterms {
        set n [registers_below $iterm]
        if {[string match clock_group_* [[$iterm getInst] getName]]} {
            set n [llength [sinks_of [[[$iterm getInst] findITerm Y] getNet]]]
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $n * $x}]
        set sum_y [expr {$sum_y + $n * $y}]
        incr weight $n
    }
    return [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}

set tap_master [trunk_master $::env(CLOCK_TAP_BUFFER)]
set trunk_master [trunk_master $::env(CLOCK_TRUNK_BUFFER)]
set margin [expr {4 * $dbu}]
set all_nodes [concat [dict get $nodes west] [dict get $nodes band]]

# The nodes over any of the loop's registers are clustered apart, and their taps share one branch buffer. One tap
# over all of them (33 nodes across 99 by 120 um) gave its clock gates 150 to 206 ps of input slew and spread the
# loop's registers over 71 ps (runs/cts-5.rst).
proc node_sinks {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [sinks_of [[$inst findITerm GCLK] getNet]]
    }
    if {[string match clock_group_* [$inst getName]]} {
        return [sinks_of [[$inst findITerm Y] getNet]]
    }
    return [list $iterm]
}
set loop_nodes {}
set other_nodes {}
foreach iterm $all_nodes {
    set in_loop 0
    foreach sink [node_sinks $iterm] {
        incr in_loop [loop_register $sink]
    }
    if {$in_loop > 0} {
        lappend loop_nodes $iterm
    } else {
        lappend other_nodes $iterm
    }
}
set tap_span [expr {int($::env(CLOCK_TAP_SPAN) * $dbu)}]
set loop_clusters {}
if {[llength $loop_nodes]} {
    set loop_clusters [split_by_location $loop_nodes $::env(CLOCK_TAP_NODES) $tap_span]
}
set clusters [concat $loop_clusters [split_by_location $other_nodes $::env(CLOCK_TAP_NODES) $tap_span]]

set taps {}
set tap_weights [dict create]
set index 0
foreach cluster $clusters {
    lassign [weighted_centre $cluster] x y registers
    set name clock_tap_$index
    set inst [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
    }
    hold_at $block $inst $x $y
    lappend taps [list $inst $x $y $registers [llength $cluster] [expr {$index < [llength $loop_clusters]}]]
    dict set tap_weights $name $registers
    incr index
}

# The split buffers drive the branch buffers; each branch buffer drives its taps.
lassign [weighted_centre $all_nodes] split_x split_y total_registers
set root_x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
set root_y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
set trunk [trunk_buffer $block $trunk_master clock_trunk_root $clk_net $root_x $root_y]

# One branch buffer serves the loop's taps and one the band's, and the other taps of the west region are split
# by location into compact groups of equal count, one a branch buffer. Strips of equal count from south to north
# ran 124 to 219 um on the branch nets of run signoff-8 and gave the taps at their far ends up to 148 ps of input
# slew.
set loop_taps {}
set band_taps {}
set west_taps {}
foreach tap $taps {
    lassign $tap inst x y registers count in_loop
    if {$in_loop} {
        lappend loop_taps [$inst findITerm A]
    } elseif {$x >= $bank_west} {
        lappend band_taps [$inst findITerm A]
    } else {
        lappend west_taps [$inst findITerm A]
    }
}
set branches {}
set west_branches $::env(CLOCK_BRANCHES)
foreach group [list $loop_taps $band_taps] {
    if {[llength $group]} {
        lappend branches $group
        incr west_branches -1
    }
}
if {[llength $west_taps]} {
    set branch_taps [expr {int(ceil([llength $west_taps] / double(max($west_branches, 1))))}]
    lappend branches {*}[split_by_location $west_taps $branch_taps]
}
# The branches are cut by location into CLOCK_SPLITS sets of equal count along the wider side, each set under a
# split buffer of its own at the split point. One split buffer over six branches drove 285 um of net and gave
# the branch buffers 75 to 123 ps of input slew at SS.
set keyed {}
foreach branch $branches {
    lappend keyed [list {*}[centre_of $branch] $branch]
}
set xs [lmap item $keyed {lindex $item 0}]
set ys [lmap item $keyed {lindex $item 1}]
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set keyed [lsort -real -index $axis $keyed]
set splits [expr {max(1, min($::env(CLOCK_SPLITS), [llength $keyed]))}]
set split_nets [dict create]
for {set part 0} {$part < $splits} {incr part} {
    set name [expr {$part == 0 ? "clock_trunk_split" : "clock_trunk_split_$part"}]
    set net [trunk_buffer $block $trunk_master $name $trunk $split_x $split_y]
    set first [expr {$part * [llength $keyed] / $splits}]
    set last [expr {($part + 1) * [llength $keyed] / $splits - 1}]
    foreach item [lrange $keyed $first $last] {
        dict set split_nets [lindex $item 2] $net
    }
}
set split_net_list [lsort -unique [dict values $split_nets]]

set branch_nets {}
set index 0
foreach branch $branches {
    lassign [centre_of $branch] x y
    set net [trunk_buffer $block $trunk_master clock_branch_$index [dict get $split_nets $branch] $x $y]
    foreach iterm $branch {
        $iterm connect $net
    }
    lappend branch_nets $net
    incr index
}
if {[llength [sinks_of $clk_net]] != 1} {
    utl::error FLW 783 "the clock port net keeps [llength [sinks_of $clk_net]] sinks after the trunk"
}
# The nets above the taps take double spacing on M6 and M7 at the minimum width; the global router keeps every
# clock net above the leaves on MIN_CLK_ROUTING_LAYER and up. Double width is not drawable here: the kit's width
# table allows 0.032 um or 0.16 um and more on M6 and M7, and its deck forbids even multiples of the minimum
# width (M6.W.3, 8 markers on the trunk of run signoff-2).
create_ndr -name clock_trunk -width {M1:M7 *1} -spacing {M1:M5 *1 M6:M7 *2}
foreach net [concat [list $clk_net $trunk] $split_net_list $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder builds below every node and nowhere else; each tap drives its nodes directly
set tree_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match clock_group_* [$inst getName]]} {
        lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    }
}
foreach iterm [concat [dict get $nodes west] [dict get $nodes band]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_group_* [$inst getName]]} {
        continue
    }
    # other cells on the clock, such as the test clock multiplexer of the ring registers
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend tree_nets [[$output getNet] getName]
        }
    }
}
# The tree builder splits the list at blanks and keeps braces, so the names are joined plainly.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"
foreach tap $taps {
    lassign $tap inst x y registers count in_loop
    utl::info FLW 786 [format "%s at (%.1f, %.1f): %d nodes, %d registers%s" [$inst getName] [expr {$x / $dbu}] \
        [expr {$y / $dbu}] $count $registers [expr {$in_loop ? ", loop" : ""}]]
}
utl::info FLW 784 [format "clock trunk: %d split buffers at (%.1f, %.1f), %d branch buffers, %d taps, %d group buffers, %d tree nets" \
    $splits [expr {$split_x / $dbu}] [expr {$split_y / $dbu}] [llength $branch_nets] [llength $taps] $groups [llength $tree_nets]]
