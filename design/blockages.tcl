set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 703 "macro instance $name not found"
    }
    return $inst
}

# Global placement keeps logic out of the channels, which stay free for the buffers that repair and hold fixing place by the macro pins.
foreach {east west} {
    u_pipe.u_wr1.u_macro u_pipe.u_bmp1.u_macro u_pipe.u_ctx1.u_macro u_pipe.u_bmp0.u_macro
    u_pipe.u_ctx0.u_macro u_pipe.u_wr0.u_macro u_pipe.u_wr3.u_macro u_pipe.u_bmp3.u_macro
    u_pipe.u_ctx3.u_macro u_pipe.u_bmp2.u_macro u_pipe.u_ctx2.u_macro u_pipe.u_wr2.u_macro
} {
    set right [[macro $east] getBBox]
    set left [[macro $west] getBBox]
    create_blockage -region [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
        [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]] -soft
}

# halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
}
