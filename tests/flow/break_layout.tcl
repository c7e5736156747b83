# usage: ODB=in.odb BROKEN=out.odb CASE=flipped_macro|moved_pin|stray_cell|loose_supply openroad -no_init -exit tests/flow/break_layout.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(CASE) {
    flipped_macro {
        # a context macro turned to face its back onto the neighbouring bitmap macro
        set inst [$block findInst u_pipe.u_ctx0.u_macro]
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R180" : "MY"}]
        set after [$inst getBBox]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
        $inst setPlacementStatus LOCKED
    }
    moved_pin {
        # ack_valid taken from the east edge to the west edge
        set pin [lindex [[$block findBTerm ack_valid] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create [$block findBTerm ack_valid]]
        odb::dbBox_create $pin $layer 0 [expr {$y - 12}] 100 [expr {$y + 12}]
        $pin setPlacementStatus FIRM
    }
    stray_cell {
        # a buffer dropped into the halo beside a bank macro
        set macro [[$block findInst u_pipe.u_wr2.u_macro] getBBox]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray_buffer]
        $inst setLocation [expr {[$macro xMax] + 500}] [$macro yMin]
        $inst setPlacementStatus PLACED
    }
    loose_supply {
        # a bank macro cut from VDD
        [[$block findInst u_pipe.u_wr2.u_macro] findITerm VDD] disconnect
    }
    default {
        puts "break_layout: unknown case $::env(CASE)"
        exit 1
    }
}
write_db $::env(BROKEN)
