proc fail {message} {
    puts "read_timing: FAIL $message"
    exit 1
}

set design $::env(DESIGN_NAME)

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set out $::env(HANDOFF_DIR)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out/${design}.spef"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$out/logs"}]

foreach library [split [string trim [read_text $out/logs/libraries_SS.txt]] \n] {
    read_liberty $library
}
read_verilog $out/${design}.v
link_design ${design}

# constraints: the hand-off copy must mean what the sign-off constraints meant
read_sdc $out/${design}_$mode.sdc
write_sdc -no_timestamp $work/read_back_$mode.sdc
if {[read_text $work/read_back_$mode.sdc] ne [read_text $out/logs/flat_$mode.sdc]} {
    fail "${design}_$mode.sdc reads back differently from constraints/${design}_$mode.sdc ($out/logs/flat_$mode.sdc, $work/read_back_$mode.sdc)"
}
puts "read_timing: ${design}_$mode.sdc reads back as the sign-off constraints"
if {$mode ne "func"} {
    puts "read_timing: PASS"
    exit 0
}

# port paths through a macro, whose timing view is typical only
set macros {}
foreach name [split [string trim [read_text $out/logs/macros.txt]] \n] {
    lappend macros {*}[get_cells -filter "ref_name == $name" *]
}
if {![llength $macros]} {
    fail "no macro instance found"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set to_macros [find_timing_paths -from $inputs -to [get_pins -of_objects $macros -filter "direction == input"] \
    -path_delay min_max -group_path_count 10000 -endpoint_path_count 1]
set from_macros [find_timing_paths -from $macros -to [all_outputs] -path_delay min_max -group_path_count 10000 \
    -endpoint_path_count 1]
if {![llength [find_timing_paths -from $inputs]] || ![llength [find_timing_paths -from $macros]]} {
    fail "no path found from the inputs or from the macros at all"
}
puts "read_timing: [llength $to_macros] port paths end and [llength $from_macros] start at the [llength $macros] macros"

# parasitics: every driver with a load annotated
read_spef $spef
report_parasitic_annotation -report_unannotated > $work/annotation.txt
set report [split [string trim [read_text $work/annotation.txt]] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $report 0] -> count]} {
    fail "unparsed annotation report line '[lindex $report 0]'"
}
set partial 0
foreach line [lrange $report 1 end] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        break
    }
}
set drivers [lmap line [lrange $report 1 $count] {string trim $line}]
if {[llength $drivers] != $count} {
    fail "the annotation report lists [llength $drivers] of $count unannotated drivers"
}
set loaded {}
foreach name $drivers {
    # a port's net carries the port's name
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        fail "no net found for the unannotated driver $name"
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] unannotated and $partial partially annotated drivers with loads: [lrange $loaded 0 4]"
}
puts "read_timing: [file tail $spef] annotates every driver with a load, $count drivers without a load have no parasitics"

# timing models against the netlist's ports
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
foreach corner {SS TT FF} {
    read_liberty $out/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/${design}]
    if {$cell eq ""} {
        fail "${design}_$corner.lib has no cell ${design}"
    }
    set model_ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus]} continue
        set name [get_name $pin]
        if {![dict exists $ports $name]} {
            fail "${design}_$corner.lib has a pin $name that the netlist lacks"
        }
        if {[get_property $pin direction] ne [dict get $ports $name]} {
            fail "$name is [get_property $pin direction] in ${design}_$corner.lib and [dict get $ports $name] in the netlist"
        }
        dict set model_ports $name 1
    }
    if {[dict size $model_ports] != [dict size $ports]} {
        fail "${design}_$corner.lib has [dict size $model_ports] pins, the netlist [dict size $ports] ports"
    }
    set text [read_text $out/${design}_$corner.lib]
    foreach kind {setup_rising hold_rising rising_edge} {
        if {[regexp -all "timing_type : $kind;" $text] == 0} {
            fail "${design}_$corner.lib has no $kind arc"
        }
    }
    puts "read_timing: ${design}_$corner.lib matches the netlist's [dict size $ports] ports"
}

puts "read_timing: PASS"
