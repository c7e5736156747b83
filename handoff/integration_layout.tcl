proc fail {message} {
    puts "integration_layout: FAIL $message"
    exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::microns)}]
}

# outline and rows
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
set row_origins {}
foreach row $rows {
    lappend row_origins [lindex [$row getOrigin] 1]
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [um [$box xMin]])}]
    set core_y0 [expr {min($core_y0, [um [$box yMin]])}]
    set core_x1 [expr {max($core_x1, [um [$box xMax]])}]
    set core_y1 [expr {max($core_y1, [um [$box yMax]])}]
}
puts [format "outline: die %.3f x %.3f um, %.0f um2, ratio %.3f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
# Macros cut the rows into pieces, so rows are counted by their y origin.
puts [format "outline: %d rows of %.3f um, core %.3f x %.3f um (%.0f um2), at x %.3f to %.3f and y %.3f to %.3f" \
    [llength [lsort -unique $row_origins]] $row_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] $core_x0 $core_x1 $core_y0 $core_y1]
puts [format "outline: core inset %.3f west, %.3f east, %.3f south, %.3f north" \
    $core_x0 [expr {$width - $core_x1}] $core_y0 [expr {$height - $core_y1}]]

# signal pins
set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "pin [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set edge [expr {$x0 <= 0 ? "west" : ($x1 >= $width ? "east" : ($y0 <= 0 ? "south" : ($y1 >= $height ? "north" : "inside")))}]
    dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "pins: [dict size $pins] signal pins"

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set scan {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [list \
    "send request" [list send_req_valid send_req_ready {*}[bus send_req_data 64]] \
    grant [list grant_valid grant_ready {*}[bus grant_data 64]] \
    completion [list cpl_valid cpl_ready {*}[bus cpl_data 32]] \
    "retransmit command" [list rtx_valid rtx_ready {*}[bus rtx_data 64]] \
    "ACK event" [list ack_valid ack_ready {*}[bus ack_data 128]] \
    "core clock and reset, test control" {clk rst_n test_mode scan_en} \
    "scan chains" $scan \
    "ring clock and reset" {ring_clk ring_rst_n} \
    "ring in" [list ring_in_valid {*}[bus ring_in_data 32]] \
    "ring out" [list ring_out_valid {*}[bus ring_out_data 32]]]

# Positions run along the edge: y on the west and east edges, x on the south edge.
set listed 0
set previous_end {}
foreach {group names} $groups {
    set edges {}
    set layers {}
    set positions {}
    foreach name $names {
        if {![dict exists $pins $name]} {
            fail "no pin $name"
        }
        lassign [dict get $pins $name] edge layer x y
        lappend edges $edge
        lappend layers $layer
        lappend positions [expr {$edge in {west east} ? $y : $x}]
    }
    incr listed [llength $names]
    set edges [lsort -unique $edges]
    set steps [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {expr {$b - $a}}]
    set direction [expr {$edges in {west east} ? "north to south" : "west to east"}]
    set ordered [expr {$edges in {west east} ? [tcl::mathfunc::max {*}$steps] < 0 : [tcl::mathfunc::min {*}$steps] > 0}]
    set pitches [lmap step $steps {expr {abs($step)}}]
    puts [format "pins: %-36s %3d %-6s %-8s %8.3f to %8.3f  pitch %.3f to %.3f, mean %.3f, %s" \
        $group [llength $names] [join $edges ,] [join [lsort -unique $layers] ,] [lindex $positions 0] \
        [lindex $positions end] [tcl::mathfunc::min {*}$pitches] [tcl::mathfunc::max {*}$pitches] \
        [expr {abs([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1)}] \
        [expr {$ordered ? "in order $direction" : "NOT in order $direction"}]]
    if {$previous_end ne "" && [lindex $previous_end 0] eq $edges} {
        puts [format "pins: gap before %s %.3f um" $group [expr {abs([lindex $positions 0] - [lindex $previous_end 1])}]]
    }
    set previous_end [list $edges [lindex $positions end]]
}
if {$listed != [dict size $pins]} {
    fail "the groups list $listed of [dict size $pins] pins"
}
set ack_layers [dict create]
set shapes [dict create]
dict for {name pin} $pins {
    lassign $pin edge layer x y pin_width pin_height
    set across [expr {$edge in {west east} ? $pin_height : $pin_width}]
    set depth [expr {$edge in {west east} ? $pin_width : $pin_height}]
    dict lappend shapes [format "%s %.3f wide, %.3f deep" $layer $across $depth] $name
    if {[string match ack_* $name]} {
        dict lappend ack_layers $layer $name
    }
}
dict for {shape names} $shapes {
    puts "pins: shape $shape, [llength $names] pins"
}
dict for {layer names} $ack_layers {
    puts "pins: ACK on $layer: [llength $names] pins, [lrange $names 0 2] ..."
}

# Pin centres against the routing tracks of their layer, as placed and mirrored. A mirror about the
# x axis (MX) maps y to height - y, a mirror about the y axis (MY) maps x to width - x.
proc track_offset {grid vertical value} {
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set position [expr {round($value * $::microns)}]
    set index [lsearch -integer -sorted -bisect $tracks $position]
    set best 1e9
    foreach neighbour [list [lindex $tracks $index] [lindex $tracks [expr {$index + 1}]]] {
        if {$neighbour ne ""} {
            set best [expr {min($best, abs($position - $neighbour))}]
        }
    }
    return [expr {$best / double($pitch)}]
}
set tech [ord::get_db_tech]
set offsets [dict create]
dict for {name pin} $pins {
    lassign $pin edge layer x y
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set across [expr {$vertical ? $x : $y}]
    set extent [expr {$vertical ? $width : $height}]
    set placed [track_offset $grid $vertical $across]
    set mirrored [track_offset $grid $vertical [expr {$extent - $across}]]
    set key "$layer [expr {$vertical ? "x" : "y"}]"
    foreach {what offset} [list placed $placed mirrored $mirrored] {
        if {![dict exists $offsets $key $what] || $offset > [dict get $offsets $key $what]} {
            dict set offsets $key $what $offset
        }
    }
    if {![dict exists $offsets $key pitch]} {
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        dict set offsets $key pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
}
dict for {key values} $offsets {
    puts [format "tracks: %s pins, pitch %.3f um, worst offset from a track %.3f pitch as placed, %.3f pitch mirrored across %s" \
        $key [dict get $values pitch] [dict get $values placed] [dict get $values mirrored] [lindex $key 1]]
}

# the band between the two rows of bank macros
set south_top -1e9
set north_bottom 1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts [format "macros: %-28s %-18s %-3s x %8.3f to %8.3f, y %8.3f to %8.3f" [$inst getName] [$master getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    if {![string match *_256x* [$master getName]] || [um [$box xMin]] < $width / 3} continue
    if {[um [$box yMax]] < $height / 2} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
}
puts [format "macros: band between the bank rows, y %.3f to %.3f" $south_top $north_bottom]

# supply pins on M9
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no supply pin $name"
    }
    set stripes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                fail "$name has a shape on [[$box getTechLayer] getName]"
            }
            lappend stripes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    set stripes [lsort -real -index 0 $stripes]
    set west_edges [lmap stripe $stripes {lindex $stripe 0}]
    set steps [lmap a [lrange $west_edges 0 end-1] b [lrange $west_edges 1 end] {expr {$b - $a}}]
    set widths [lsort -unique [lmap stripe $stripes {format %.3f [expr {[lindex $stripe 1] - [lindex $stripe 0]}]}]]
    set spans [lsort -unique [lmap stripe $stripes {format "%.3f to %.3f" [lindex $stripe 2] [lindex $stripe 3]}]]
    puts [format "supplies: %s %d stripes on M9, %s um wide, y %s, west edges %.3f to %.3f, step %.3f to %.3f" \
        $name [llength $stripes] [join $widths ,] [join $spans ,] [lindex $west_edges 0] [lindex $west_edges end] \
        [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
    dict set supply_edges $name $west_edges
}
set supply_offsets [lmap vdd [dict get $supply_edges VDD] vss [dict get $supply_edges VSS] {format %.3f [expr {$vdd - $vss}]}]
puts "supplies: VDD west edge less VSS west edge: [lsort -unique $supply_offsets] um"

# clock entry and distribution
lassign [dict get $pins clk] edge layer pin_x pin_y
puts [format "clock: clk on %s at x %.3f, y %.3f (%s edge)" $layer $pin_x $pin_y $edge]
lassign [dict get $pins ring_clk] edge layer ring_x ring_y
puts [format "clock: ring_clk on %s at x %.3f, y %.3f (%s edge)" $layer $ring_x $ring_y $edge]
set root [$block findInst clock_trunk_root]
if {$root eq "NULL"} {
    fail "no clock_trunk_root"
}
lassign [[$root findITerm A] getAvgXY] found root_x root_y
if {!$found} {
    fail "clock_trunk_root/A has no shape"
}
set root_x [um $root_x]
set root_y [um $root_y]
puts [format "clock: root buffer %s, input at (%.3f, %.3f), %.1f um from the clk pin centre (Manhattan)" \
    [[$root getMaster] getName] $root_x $root_y [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]]
foreach {kind pattern} {"split buffers" {clock_trunk_split*} "branch buffers" {clock_branch_*} "tap buffers" {clock_tap_*}} {
    set count 0
    set masters {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
            lappend masters [[$inst getMaster] getName]
        }
    }
    puts "clock: $count $kind ([join [lsort -unique $masters] {, }])"
}

puts "integration_layout: PASS"
