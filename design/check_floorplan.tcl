# usage: ODB=placed.odb FLOORPLAN_REPORT=floorplan_area.txt CONFIG=design/config.mk SETTINGS=platform/settings.mk \
#        openroad -no_init -exit design/check_floorplan.tcl

# the specification's floorplan and scan targets
set target [dict create \
    utilization_percent 53.0 utilization_tolerance 1.0 aspect 1.5 \
    channel_um 15.0 halo_um 2.0 chains 24 balance_percent 5.0 \
    max_routing_layer M7 power_only_layers {M8 M9} slvt_percent 35]

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

foreach name {ODB FLOORPLAN_REPORT CONFIG SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_floorplan: FAIL, $name is not set or names no file"
        exit 1
    }
}

# make settings, the simple assignments and the inherited flow's include only
proc read_make {file} {
    set text [read [set handle [open $file]]]
    close $handle
    set root [file dirname [file dirname [file normalize $file]]]
    set values [dict create]
    foreach line [split [regsub -all {\\\n\s*} $text " "] "\n"] {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> path]} {
            set path [string map [list {$(PROJECT_ROOT)} $root] $path]
            if {![file exists $path]} {
                check "included settings $path" 0 "missing"
                continue
            }
            set values [dict merge $values [read_make $path]]
        } elseif {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name [regsub -all {\s+} $value " "]
        }
    }
    return $values
}
set config [dict merge [read_make $::env(SETTINGS)] [read_make $::env(CONFIG)]]
proc setting {name} {
    global config
    if {![dict exists $config $name]} {
        check "setting $name" 0 "missing"
        return ""
    }
    return [dict get $config $name]
}

# flow settings against the targets
check "routing layers" [expr {[setting MAX_ROUTING_LAYER] eq [dict get $target max_routing_layer]}] \
    "signals up to [setting MAX_ROUTING_LAYER], target [dict get $target max_routing_layer]"
foreach layer [dict get $target power_only_layers] {
    check "power-only $layer" [expr {$layer in [setting POWER_ONLY_LAYERS]}] "power-only layers [setting POWER_ONLY_LAYERS]"
}
check "utilization setting" [expr {abs([setting FLOORPLAN_UTILIZATION] - [dict get $target utilization_percent]) < 0.01}] \
    "[setting FLOORPLAN_UTILIZATION]%"
check "aspect setting" [expr {abs([setting FLOORPLAN_ASPECT] - [dict get $target aspect]) < 0.001}] [setting FLOORPLAN_ASPECT]
check "channel setting" [expr {[setting MACRO_CHANNEL] >= [dict get $target channel_um]}] "[setting MACRO_CHANNEL] um"
check "halo setting" [expr {[setting MACRO_HALO] >= [dict get $target halo_um]}] "[setting MACRO_HALO] um"
check "chain setting" [expr {[setting SCAN_CHAINS] == [dict get $target chains] && [setting SCAN_BALANCE_PERCENT] <= [dict get $target balance_percent]}] \
    "[setting SCAN_CHAINS] chains within [setting SCAN_BALANCE_PERCENT]%"
check "SLVT setting" [expr {[setting SLVT_MAX_PERCENT] <= [dict get $target slvt_percent]}] "[setting SLVT_MAX_PERCENT]%"
check "DFFHQx4 barred" [expr {[lsearch -glob [setting DONT_USE_CELLS] DFFHQx4*] >= 0}] "don't-use list"

# starting utilization, as derived at the floorplan
set report [dict create]
foreach line [split [read [set handle [open $::env(FLOORPLAN_REPORT)]]] "\n"] {
    if {[llength $line] == 2} {
        dict set report {*}$line
    }
}
close $handle
if {![dict exists $report utilization_percent]} {
    check "starting utilization" 0 "no utilization_percent in $::env(FLOORPLAN_REPORT)"
} else {
    set start [dict get $report utilization_percent]
    check "starting utilization" [expr {abs($start - [dict get $target utilization_percent]) <= [dict get $target utilization_tolerance]}] \
        [format "%.2f%% of the core" $start]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}
set die [$block getDieArea]
set core [ord::get_db_core]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check "outline" [expr {abs($aspect - [dict get $target aspect]) < 0.002}] \
    [format "die %.3f x %.3f um, %.4f:1, long side east-west" [um [$die dx]] [um [$die dy]] $aspect]

# every cell placed, and the area in use
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
check "placed" [expr {$unplaced == 0}] "$unplaced unplaced instances"
puts [format "check_floorplan: note  placed utilization %.1f%%, cells %.1f%% of the area beside the macros" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# macros
proc box {inst} {
    set bbox [$inst getBBox]
    return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set expected {}
foreach bank {0 1 2 3} {
    lappend expected u_pipe.u_ctx$bank.u_macro u_pipe.u_bmp$bank.u_macro u_pipe.u_wr$bank.u_macro
}
lappend expected u_timer.u_deadline.u_macro u_intake.u_ack_fifo_lo.u_macro u_intake.u_ack_fifo_hi.u_macro u_regen.u_rtx_fifo.u_macro
foreach name $expected {
    check "macro $name" [dict exists $macros $name] "present"
}
check "macro count" [expr {[dict size $macros] == [llength $expected]}] "[dict size $macros] macros"

set names [dict keys $macros]
foreach name $names {
    set inst [dict get $macros $name]
    lassign [box $inst] x0 y0 x1 y1
    set status [$inst getPlacementStatus]
    check "$name fixed" [expr {$status in {FIRM LOCKED COVER}}] $status
    check "$name inside core" [expr {$x0 >= $core_left - 1e-3 && $y0 >= $core_bottom - 1e-3 && $x1 <= $core_right + 1e-3 && $y1 <= $core_top + 1e-3}] \
        [format "(%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1]
    foreach other $names {
        if {$other ne $name && [string compare $name $other] < 0 && [overlaps [box $inst] [box [dict get $macros $other]]]} {
            check "$name overlap" 0 "overlaps $other"
        }
    }

    # Fakeram pins lie on the west edge in R0, so R0 and MX face west, MY and R180 east.
    set orient [$inst getOrient]
    set faces [expr {$orient in {R0 MX} ? "west" : ($orient in {MY R180} ? "east" : "")}]
    check "$name orientation" [expr {$faces ne ""}] "$orient"
    set channel [dict get $target channel_um]
    set front [expr {$faces eq "west" ? [list [expr {$x0 - $channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $channel}] $y1]}]
    set clear [expr {[lindex $front 0] >= $core_left - 1e-3 && [lindex $front 2] <= $core_right + 1e-3}]
    foreach other $names {
        if {$other ne $name && [overlaps $front [box [dict get $macros $other]]]} {
            set clear 0
        }
    }
    check "$name pin channel" $clear "pins face $faces onto ${channel} um clear"
}

# bank rows flush with the north and south edges at the east end, clock pins toward the band
foreach {banks row} {{0 1} north {2 3} south} {
    set east 0.0
    foreach bank $banks {
        foreach kind {ctx bmp wr} {
            set name u_pipe.u_$kind$bank.u_macro
            if {![dict exists $macros $name]} continue
            set inst [dict get $macros $name]
            lassign [box $inst] x0 y0 x1 y1
            set east [expr {max($east, $x1)}]
            if {$row eq "north"} {
                check "$name flush north" [expr {abs($y1 - $core_top) < 0.1}] [format "top %.3f, core %.3f" $y1 $core_top]
                check "$name clock toward band" [expr {[$inst getOrient] in {MX R180}}] [$inst getOrient]
            } else {
                check "$name flush south" [expr {abs($y0 - $core_bottom) < 0.1}] [format "bottom %.3f, core %.3f" $y0 $core_bottom]
                check "$name clock toward band" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
            }
        }
    }
    check "$row bank row at the east end" [expr {abs($east - $core_right) < 0.1}] [format "east edge %.3f, core %.3f" $east $core_right]
}
if {[dict exists $macros u_timer.u_deadline.u_macro] && [dict exists $macros u_pipe.u_wr0.u_macro]} {
    lassign [box [dict get $macros u_timer.u_deadline.u_macro]] x0 y0 x1 y1
    check "deadline flush north" [expr {abs($y1 - $core_top) < 0.1}] [format "top %.3f" $y1]
    check "deadline west of the banks" [expr {$x1 <= [lindex [box [dict get $macros u_pipe.u_wr0.u_macro]] 0]}] [format "east edge %.3f" $x1]
}

# keep-out: no standard cell inside a macro's halo
set halo [dict get $target halo_um]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box $inst]
    foreach name $names {
        lassign [box [dict get $macros $name]] x0 y0 x1 y1
        if {[overlaps $cell [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: note  [$inst getName] lies within ${halo} um of $name"
            }
        }
    }
}
check "halos" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# pins by edge and order
set sides [dict create]
set pin_y [dict create]
set pin_x [dict create]
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        check "pin [$bterm getName]" 0 "no pin shape"
        continue
    }
    set bbox [[lindex $bpins 0] getBBox]
    set side [expr {[$bbox xMin] <= [$die xMin] ? "west" : ([$bbox xMax] >= [$die xMax] ? "east" : ([$bbox yMin] <= [$die yMin] ? "south" : ([$bbox yMax] >= [$die yMax] ? "north" : "inside")))}]
    dict set sides [$bterm getName] $side
    dict set pin_x [$bterm getName] [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    dict set pin_y [$bterm getName] [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    foreach box [[lindex $bpins 0] getBoxes] {
        dict set pin_layers [$bterm getName] [[$box getTechLayer] getName]
    }
}
set west_groups {send_req grant cpl rtx}
set misplaced {}
dict for {name side} $sides {
    set interface [regsub {_(valid|ready|data)$} [regsub {\[\d+\]$} $name ""] ""]
    if {$interface in $west_groups} {
        set wanted west
    } elseif {$interface eq "ack"} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side"
    }
    set layer [dict get $pin_layers $name]
    if {![regexp {^M[1-7]$} $layer]} {
        lappend misplaced "$name on $layer"
    }
}
check "pin sides" [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "[dict size $sides] pins"}]

proc span {pattern} {
    global pin_y
    set values [dict values [dict filter $pin_y key $pattern]]
    if {![llength $values]} {
        return {0 0}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set order_ok 1
foreach {upper lower} {send_req grant grant cpl cpl rtx} {
    if {[lindex [span ${upper}_*] 0] <= [lindex [span ${lower}_*] 1]} {
        set order_ok 0
    }
}
check "west order" $order_ok "send_req, grant, cpl, rtx from north to south"
if {[dict exists $macros u_pipe.u_wr1.u_macro] && [dict exists $macros u_pipe.u_wr3.u_macro]} {
    lassign [span ack_*] low high
    set band_low [lindex [box [dict get $macros u_pipe.u_wr3.u_macro]] 3]
    set band_high [lindex [box [dict get $macros u_pipe.u_wr1.u_macro]] 1]
    check "ack pins in the band" [expr {$low > $band_low && $high < $band_high}] [format "%.2f to %.2f um, band %.2f to %.2f" $low $high $band_low $band_high]
}
set south_x [dict filter $pin_x script {name x} {expr {[dict get $sides $name] eq "south"}}]
set westmost [lindex [lsort -real -stride 2 -index 1 $south_x] 0]
check "clock at the south-west corner" [expr {$westmost eq "clk" && [dict get $pin_x clk] - $core_left < 5.0}] \
    [format "clk at x %.2f um" [dict get $pin_x clk]]
if {[dict exists $macros u_regen.u_rtx_fifo.u_macro]} {
    lassign [box [dict get $macros u_regen.u_rtx_fifo.u_macro]] x0 y0 x1 y1
    lassign [span rtx_*] low high
    check "rtx FIFO by its pins" [expr {$y1 > $low && $y0 < $high && $x0 - $core_left < 2 * $channel}] \
        [format "FIFO %.1f to %.1f um, pins %.1f to %.1f um" $y0 $y1 $low $high]
}

# supplies: every supply pin on a net of its kind, the grid itself being checked at the end of placement
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "supply pins" [expr {[llength $loose] == 0}] [expr {[llength $loose] ? [join [lrange $loose 0 4] ", "] : "all connected"}]

# signal layers: the power-only layers have no routing tracks
foreach layer [dict get $target power_only_layers] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    check "no tracks on $layer" [expr {[$block findTrackGrid $tech_layer] eq "NULL"}] "signal routing barred"
}

# scan chains, traced from scan_in through SI and QN to scan_out, each ending on a core register
# outside the synchronizers
proc reach {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}
set ring [dict create]
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $ring [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set ring [$inst getName] 1
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set chains [dict get $target chains]
set lengths {}
set members [dict create]
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        lassign [reach $net] inputs ports
        if {[llength $inputs] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                lappend chain_faults "chain $chain ends after $length without reaching scan_out\[$chain\]"
            }
            break
        }
        if {[llength $inputs] > 1} {
            lappend chain_faults "chain $chain forks after $length"
            break
        }
        set inst [lindex $inputs 0]
        if {[dict exists $members [$inst getName]]} {
            lappend chain_faults "chain $chain meets [$inst getName] twice"
            break
        }
        dict set members [$inst getName] $chain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last ne ""} {
        foreach pattern [setting SCAN_SYNC_STAGES] {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
            }
        }
        if {[dict exists $ring [$last getName]]} {
            lappend chain_faults "chain $chain ends on ring-domain [$last getName]"
        }
    }
}
set registers 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr registers
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
}
check "scan chains traced" [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$chains chains from scan_in to scan_out"}]
check "full scan" [expr {$plain == 0 && [dict size $members] == $registers && $registers > 0}] \
    "[dict size $members] of $registers scan flip-flops in chains, $plain plain registers"
if {[llength $lengths] == $chains && $registers > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ([tcl::mathfunc::max {*}$lengths] - $shortest) / $shortest : 100.0}]
    check "chain balance" [expr {$spread <= [dict get $target balance_percent]}] \
        [format "%d to %d flip-flops, the longest %.1f%% over the shortest" $shortest [tcl::mathfunc::max {*}$lengths] $spread]
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
