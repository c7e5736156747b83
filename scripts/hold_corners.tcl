# usage: ODB=4_cts.odb CORNER=SS|TT|FF MODE=func|shift OUT=file PLATFORM_DIR=build/platform/asap7 [PINS="a/SI b/SI"]
#        openroad -no_init -threads 1 -exit scripts/hold_corners.tcl
# Slack of one mode at one corner on placement parasitics, with the signoff's analysis settings. The endpoints
# reached from the scan_in ports, and the pins in PINS, are listed one by one.
set design $::env(DESIGN_NAME)

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not '$mode'"
}

read_db $::env(ODB)

# libraries
source $root/scripts/corner_libraries.tcl
switch -- $corner {
    SS { read_corner_libraries $platform WC }
    FF { read_corner_libraries $platform BC }
    TT {
        # the typical corner is read from the platform's own list, which corner_libraries.tcl leaves out
        set handle [open $platform/config.mk]
        set names [lsort -unique [regexp -all -inline {asap7sc7p5t_[A-Z]+_PLACEHOLDERVT_TT_nldm_[0-9]+\.lib(?:\.gz)?} [read $handle]]]
        close $handle
        if {[llength $names] != 5} {
            error "expected five TT library names in $platform/config.mk, found [llength $names]"
        }
        foreach name $names {
            foreach flavour {L R SL} {
                read_liberty $platform/lib/NLDM/[string map [list PLACEHOLDER $flavour] $name]
            }
        }
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            [$inst getMaster] getName
        }]] {
            read_liberty $platform/lib/NLDM/$master.lib
        }
    }
    default { error "CORNER must be SS, TT or FF, not '$corner'" }
}

# placement parasitics as the tree stage estimates them
source $root/flow/layer_rc.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# constraints
set ::clock_tree_built 1
source $root/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
estimate_parasitics -placement

set out [open $::env(OUT) w]
foreach side {max min} {
    set violations 0
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        incr violations
        set total [expr {$total + [get_property $path_end slack]}]
    }
    puts $out [format "%s %s %s worst %.1f tns %.1f violations %d" $mode $corner $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] $total $violations]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $out [format "%s %s %s path %.1f %s from %s" $mode $corner $side [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
    }
}

# loads of a net, through buffers and hold cells
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    foreach name [buffered_loads [$bterm getNet]] {
        set pin [sta::find_pin $name]
        puts $out [format "%s %s port %s %s hold %.1f setup %.1f" $mode $corner [$bterm getName] [get_full_name $pin] \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
}
if {[info exists ::env(PINS)]} {
    foreach name $::env(PINS) {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name"
        }
        puts $out [format "%s %s pin %s hold %.1f setup %.1f" $mode $corner $name \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
}
close $out
