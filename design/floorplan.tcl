set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 701 "macro instance $name not found"
    }
    return $inst
}

proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Fakeram pins sit on the west edge in R0. A macro facing east is mirrored, and one in the north row is
# flipped as well so that its clock pin faces the band between the rows.
proc orientation {faces row} {
    return [dict get {west,south R0 east,south MY west,north MX east,north R180} $faces,$row]
}

# Requested y is kept half a track inside the core, so that place_macro's snap of the pins onto the M4
# tracks never pushes a flush macro out of the core.
proc put {inst x y faces row} {
    set y [expr {$row eq "north" ? $y - 0.024 : $y}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation [orientation $faces $row]
}

# Two pin edges that meet face each other across a channel, and two backs abut.
proc place_bank_row {names row x_east y_edge} {
    set channel $::env(MACRO_CHANNEL)
    set x $x_east
    set previous ""
    foreach {name faces} $names {
        set inst [macro $name]
        lassign [size_um $inst] width height
        if {$previous eq "west" || ($previous ne "" && $faces eq "east")} {
            set x [expr {$x - $channel}]
        }
        set x [expr {$x - $width}]
        set y [expr {$row eq "north" ? $y_edge - $height : $y_edge}]
        put $inst $x $y $faces $row
        set previous $faces
    }
    return $x
}

# bank rows at the east end
set north_west [place_bank_row {
    u_pipe.u_wr1.u_macro west u_pipe.u_bmp1.u_macro east u_pipe.u_ctx1.u_macro west
    u_pipe.u_bmp0.u_macro east u_pipe.u_ctx0.u_macro west u_pipe.u_wr0.u_macro east
} north $core_right $core_top]
set south_west [place_bank_row {
    u_pipe.u_wr3.u_macro west u_pipe.u_bmp3.u_macro east u_pipe.u_ctx3.u_macro west
    u_pipe.u_bmp2.u_macro east u_pipe.u_ctx2.u_macro west u_pipe.u_wr2.u_macro east
} south $core_right $core_bottom]

# deadline memory, north edge of the west region
set deadline [macro u_timer.u_deadline.u_macro]
lassign [size_um $deadline] deadline_width deadline_height
set deadline_x [expr {$north_west - $gap - $deadline_width}]
put $deadline $deadline_x [expr {$core_top - $deadline_height}] west north

# ACK FIFO pair, stacked beside intake at the mouth of the band
set ack_low [macro u_intake.u_ack_fifo_lo.u_macro]
set ack_high [macro u_intake.u_ack_fifo_hi.u_macro]
lassign [size_um $ack_low] fifo_width fifo_height
set fifo_x [expr {$south_west - $gap - $fifo_width}]
put $ack_low $fifo_x $core_bottom west south
put $ack_high $fifo_x [expr {$core_bottom + $fifo_height + $gap}] west south

# pin tracks
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M5 0.048 M6 0.064]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# x and y give the pin centre, half a pin length inside the die edge
proc pin {name layer x y} {
    set size [dict get {M4 {0.1 0.024} M5 {0.024 0.1} M6 {0.1 0.032}} $layer]
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $y]] \
        -pin_size $size -force_to_die_boundary
}

# west edge, north to south, four slots between interfaces
set west_groups [list \
    [concat send_req_valid send_req_ready [bus send_req_data 64]] \
    [concat grant_valid grant_ready [bus grant_data 64]] \
    [concat cpl_valid cpl_ready [bus cpl_data 32]] \
    [concat rtx_valid rtx_ready [bus rtx_data 64]]]
set slots [expr {[llength [concat {*}$west_groups]] + 4 * ([llength $west_groups] - 1)}]
set west_top [expr {$core_top - 4.0}]
set west_pitch [expr {floor(($west_top - $core_bottom - 4.0) / $slots / [dict get $track_pitch M4]) * [dict get $track_pitch M4]}]
set y $west_top
set rtx_top ""
foreach group $west_groups {
    foreach name $group {
        if {$name eq "rtx_valid"} {
            set rtx_top $y
        }
        pin $name M4 0.05 [on_track $y [dict get $track_offset M4] [dict get $track_pitch M4]]
        set y [expr {$y - $west_pitch}]
    }
    set y [expr {$y - 4 * $west_pitch}]
}
set rtx_bottom [expr {$y + 5 * $west_pitch}]

# retransmit FIFO beside its pins, facing the port registers
set rtx_fifo [macro u_regen.u_rtx_fifo.u_macro]
set rtx_height [lindex [size_um $rtx_fifo] 1]
put $rtx_fifo [expr {$core_left + $channel}] [expr {($rtx_top + $rtx_bottom - $rtx_height) / 2.0}] west south

# east edge, ACK pins in the band, alternating M4 and M6
set bank_height [lindex [size_um [macro u_pipe.u_wr0.u_macro]] 1]
set band_bottom [expr {$core_bottom + $bank_height + 2 * $halo}]
set band_top [expr {$core_top - $bank_height - 2 * $halo}]
if {$band_top - $band_bottom < $channel} {
    utl::error FLW 704 [format "the band between the bank rows is %.2f um high, below the %.2f um channel" [expr {$band_top - $band_bottom}] $channel]
}
set ack_pins [concat ack_valid ack_ready [bus ack_data 128]]
set ack_pitch [expr {($band_top - $band_bottom) / ([llength $ack_pins] - 1)}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set index 0
foreach name $ack_pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [expr {$band_top - $index * $ack_pitch}]
    pin $name $layer [expr {$die_right - 0.05}] [on_track $y [dict get $track_offset $layer] [dict get $track_pitch $layer]]
    incr index
}

# south edge, west of the ACK FIFO pair, clock at the corner
set scan_pins {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pins [concat clk rst_n test_mode scan_en $scan_pins ring_clk ring_rst_n \
    ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
set south_left [expr {$core_left + 1.0}]
set south_right [expr {$fifo_x - $channel}]
set south_pitch [expr {floor(($south_right - $south_left) / ([llength $south_pins] - 1) / [dict get $track_pitch M5]) * [dict get $track_pitch M5]}]
set x $south_left
foreach name $south_pins {
    pin $name M5 [on_track $x [dict get $track_offset M5] [dict get $track_pitch M5]] 0.05
    set x [expr {$x + $south_pitch}]
}

# every port must have been placed by name above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 702 "port [$bterm getName] has no place in the floorplan"
    }
}
