set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The tree builder clones clock gates (clone_N_NAME) and, below a tap, can leave a clone's clock input
# unconnected; such a clone takes its original's clock net.
set reconnected 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
        continue
    }
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
        utl::error FLW 764 "clock gate [$inst getName] has no clock input"
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 764 "clock gate [$inst getName] has no clock input and no clocked original"
    }
    [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
    incr reconnected
}
utl::info FLW 765 "$reconnected cloned clock gates given their original's clock net"

# Where the tree builder's first buffer below a node stands away from it, the node, a clock gate or a group
# buffer, drives that wire (a gate clone 23 um away took 70 ps, against 35 beside its buffer). Such a node moves
# beside the buffer, so that the tap's buffer drives the longer wire instead.
proc node_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    if {[string match clock_group_* [$inst getName]]} {
        return [$inst findITerm Y]
    }
    return NULL
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    set output [node_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads [input_loads [$output getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    lassign [$output getAvgXY] found x_node y_node
    lassign [[lindex $loads 0] getAvgXY] found x_buffer y_buffer
    if {abs($x_buffer - $x_node) + abs($y_buffer - $y_node) <= $::env(CLOCK_NODE_MOVE) * $dbu} {
        continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 766 "$moved clock nodes moved beside the first buffer below them"

# The tree builder puts a buffer of its own at the root of each node's tree, so most nodes reached their
# registers through two buffer levels, the first splitting into two to four leaf buffers beside it (320 of
# 325 nodes in run signoff-5, 52 ps against the 45 of the leaf line). That buffer is taken out and the node,
# sized up, drives the leaf buffers itself.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_NODE_GATE)]
set group_master [[ord::get_db] findMaster $::env(CLOCK_NODE_GROUP)]
if {$gate_master eq "NULL" || $group_master eq "NULL"} {
    utl::error FLW 768 "clock node cells $::env(CLOCK_NODE_GATE) or $::env(CLOCK_NODE_GROUP) are not in the libraries"
}
set flattened 0
foreach inst [$block getInsts] {
    set output [node_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set master [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_master : $group_master}]
    set net [$output getNet]
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$first getName]]} {
        continue
    }
    set leaf_net [[$first findITerm Y] getNet]
    set leaves [input_loads $leaf_net]
    set all_buffers [expr {[llength $leaves] > 0 && [llength $leaves] <= $::env(CLOCK_NODE_LEAVES)}]
    foreach iterm $leaves {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set all_buffers 0
        }
    }
    if {!$all_buffers} {
        continue
    }
    odb::dbInst_destroy $first
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $leaf_net
    $inst swapMaster $master
    incr flattened
}
utl::info FLW 769 "$flattened clock nodes drive their leaf buffers directly"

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
foreach port $::env(CLOCK_PORTS) {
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

# The tree builder builds each tree below a tap or a node (clock gate or group buffer) on its own and balances
# none against another. Each node whose registers' mean arrival lies more than CLOCK_NODE_TOLERANCE before the
# target gets a delay buffer ahead of its clock input, one a round, the node taking the buffer's output. The
# target is the mean over all nodes, or the latest node less CLOCK_NODE_SPREAD where that is later, so that a
# late tail is not left beyond the skew budget. Late nodes are not moved, so the insertion delay is not raised.
proc node_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[regexp {^BUF} $master]} {
            set pins [concat $pins [node_registers [[$inst findITerm Y] getNet]]]
        }
    }
    return $pins
}
proc node_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set nodes {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nodes [list $inst CLK GCLK]
    } elseif {[string match clock_group_* [$inst getName]]} {
        lappend nodes [list $inst A Y]
    }
}
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
if {$delay_master eq "NULL"} {
    utl::error FLW 761 "clock delay buffer $::env(CLOCK_DELAY_BUFFER) is not in the libraries"
}
set node_pins {}
foreach node $nodes {
    lassign $node inst input output
    set pins [node_registers [[$inst findITerm $output] getNet]]
    if {[llength $pins]} {
        lappend node_pins [list $inst $input $pins]
    }
}
set delay_buffers 0
for {set round 0} {$round < $::env(CLOCK_NODE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach item $node_pins {
        lappend means [node_mean [lindex $item 2]]
    }
    set target [expr {max([tcl::mathop::+ {*}$means] / [llength $means], [tcl::mathfunc::max {*}$means] - $::env(CLOCK_NODE_SPREAD))}]
    set added 0
    foreach item $node_pins mean $means {
        if {$mean >= $target - $::env(CLOCK_NODE_TOLERANCE)} {
            continue
        }
        lassign $item inst input
        set pin [$inst findITerm $input]
        set net [$pin getNet]
        set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_buffers]
        set delayed [odb::dbNet_create $block clock_delay_${delay_buffers}_net]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $pin disconnect
        $pin connect $delayed
        lassign [$pin getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr delay_buffers
        incr added
    }
    utl::info FLW 762 [format "node balancing round %d: node means %.1f to %.1f ps, target %.1f, %d delay buffers added" \
        $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $added]
    if {$added == 0} {
        break
    }
    detailed_placement {*}$::env(LEGALIZE_ARGS)
}
utl::info FLW 763 "$delay_buffers clock delay buffers ahead of [llength $node_pins] nodes"
estimate_parasitics -placement

# A macro whose clock arrives later than the registers' mean takes its buffer's input from one level nearer the
# root, until it is no longer late or the root is reached. A late macro clock costs its read paths the same
# amount of setup, which no data-path repair can return.
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# A macro's buffer that climbs, and each trim, stands beside the driver of the net it joins and drives the wire
# out to the macro itself, so that the tap or branch net keeps its span. Left at their macros, six buffers
# spread one band tap's net over 130 um and made its registers the latest of the block (runs/cts-8.rst).
proc stand_beside_driver {inst net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        $inst setLocation {*}[[$driver getInst] getLocation]
    }
}
set register_pins [get_pins -hierarchical */CLK -filter "is_register_clock == 1"]
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $register_pins]}]
utl::info FLW 757 [format "mean register clock arrival %.1f ps over %d registers" $register_mean [llength $register_pins]]
# Each climb or trim loads the nets that other macros hang on, so a macro balanced early in a pass can end late.
# The macros are balanced in passes until a pass changes none of them, and their arrivals are reported after the
# last legalization.
set macro_trims 0
set macro_pins [dict create]
foreach item $::macro_clock_stand_ins {
    set macro [[lindex $item 1 0] getInst]
    set buffer [$block findInst clkbuf_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
    if {$buffer ne "NULL"} {
        set pin [$macro getName]/[[[lindex $item 1 0] getMTerm] getName]
        dict set macro_pins $pin [list $buffer [clock_arrival $pin] {}]
    }
}
for {set pass 1} {$pass <= $::env(MACRO_CLOCK_PASSES)} {incr pass} {
    set changed 0
    dict for {pin entry} $macro_pins {
        lassign $entry buffer before trims
        set start_net [[$buffer findITerm A] getNet]
        set start_location [$buffer getLocation]
        set start_trims [llength $trims]

        # A late macro first gives up its own trim buffers, then climbs one buffer level at a time.
        set lower ""
        while {[clock_arrival $pin] > $register_mean + $::env(MACRO_CLOCK_TOLERANCE)} {
            set source [[$buffer findITerm A] getNet]
            set driver [driver_of $source]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $upper
            stand_beside_driver $buffer $upper
            set driver_name [[$driver getInst] getName]
            if {$driver_name in $trims} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $source
                set trims [lsearch -all -inline -not -exact $trims $driver_name]
                incr macro_trims -1
            } else {
                set lower [list $source [clock_arrival $pin]]
            }
            estimate_parasitics -placement
        }

        # A climb moves the macro a whole buffer level earlier. Where that overshoots, the level below is taken
        # back if it lies within the tolerance, and otherwise delay buffers ahead of the macro's own buffer bring
        # the early macro to within it.
        if {$lower ne "" && [clock_arrival $pin] < $register_mean - $::env(MACRO_CLOCK_TOLERANCE) &&
                abs([lindex $lower 1] - $register_mean) <= $::env(MACRO_CLOCK_TOLERANCE)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $lower 0]
            if {[lindex $lower 0] eq $start_net} {
                $buffer setLocation {*}$start_location
            } else {
                stand_beside_driver $buffer [lindex $lower 0]
            }
            estimate_parasitics -placement
        }
        while {[clock_arrival $pin] < $register_mean - $::env(MACRO_CLOCK_TOLERANCE) && [llength $trims] < $::env(MACRO_CLOCK_TRIMS)} {
            set input [$buffer findITerm A]
            set net [$input getNet]
            set delay [odb::dbInst_create $block $delay_master clock_delay_$delay_buffers]
            set delayed [odb::dbNet_create $block clock_delay_${delay_buffers}_net]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            lassign [$input getAvgXY] found x y
            $delay setLocation [expr {int($x)}] [expr {int($y)}]
            $delay setPlacementStatus PLACED
            stand_beside_driver $delay $net
            lappend trims [$delay getName]
            incr delay_buffers
            incr macro_trims
            estimate_parasitics -placement
        }
        if {[[$buffer findITerm A] getNet] ne $start_net || [llength $trims] != $start_trims} {
            incr changed
        }
        dict set macro_pins $pin [list $buffer $before $trims]
    }
    utl::info FLW 767 "macro clock pass $pass: $changed macros changed"
    if {$changed == 0} {
        break
    }
}
detailed_placement {*}$::env(LEGALIZE_ARGS)
estimate_parasitics -placement
dict for {pin entry} $macro_pins {
    lassign $entry buffer before trims
    utl::info FLW 758 [format "%s: clock arrival %.1f ps, %.1f before balancing, %d trim buffers" $pin \
        [clock_arrival $pin] $before [llength $trims]]
}

# The edits above create and destroy instances outside the resizer, which keeps its own levelized list of
# drivers. A removal request for an instance that is not a buffer changes nothing but makes the resizer build that
# list again. Without it, design repair crashed on a destroyed driver's stale entry when the setup repair before
# it inserted no buffer (run signoff-14).
remove_buffers [get_cells -of_objects [get_pins [lindex [dict keys $macro_pins] 0]]]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# setup first, with the delay cells still barred
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

# Nets of more than MAX_FANOUT loads are split, and setup is repaired again over their buffers. A BUFx24 from
# placement repair drove 95 loads within the estimate's slew margin in runs signoff-6 and signoff-9, and the
# routed net missed the 320 ps limit at FF by 2.5 and 7.1 ps. The split took the tree stage from +70.5 to -8.5
# ps when no repair followed it.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

# Hold from the input ports is judged against the register nearest the mean clock arrival. In run signoff-8 the
# port endpoints that this repair left within 20 ps of its target lost up to 31.8 ps of hold at BC by the final
# extraction, 11.8 ps more than HOLD_SLACK_MARGIN covers, and the least of them kept 24.4 ps (runs/tree-loss-2.rst).
# For the repair, the ports' earliest arrival is taken PORT_HOLD_MARGIN earlier; the constraints are read again after.
set held_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    set excluded 0
    foreach pattern $::env(PORT_HOLD_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {!$excluded} {
        lappend held_inputs $port
    }
}
set_input_delay {*}[at_mean_arrival $::env(CLOCK_PORT)] -min -$::env(PORT_HOLD_MARGIN) $held_inputs

# Hold, with the delay cells freed for this repair only. A hold cell may not take its loads' setup slack below the
# stage's margin. Without that bound the repair put one cell of about 105 ps at SS on each ready input's net, ahead
# of its input buffer, for a short path into the popped register, and every long path from the port lost it
# (runs/tree-loss-2.rst).
unset_dont_use $::env(HOLD_FIX_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SDC_FILE)

detailed_placement {*}$::env(LEGALIZE_ARGS)

# Design repair last ran before the tree. In run signoff-2 a placement repair buffer (BUFx2) ended up driving
# four loads over 339 um of routed wire, 816 ps of slew at SS, after the tree's legalization of 5,320 hold
# cells, so slew and capacitance are repaired once more at the same margins.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement {*}$::env(LEGALIZE_ARGS)
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
