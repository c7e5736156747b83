proc fail {message} {
    puts "integration_timing: FAIL $message"
    exit 1
}

set corner $::env(CORNER)
set sdc $::env(SDC)
set label "$::env(MODE) [dict get {WC SS BC FF} $corner]"

read_db $::env(ODB)
source [file join $::env(PROJECT_ROOT) scripts corner_libraries.tcl]
if {[catch {read_corner_libraries $::env(PLATFORM_DIR) $corner} message]} {
    fail $message
}

# The source constraints look up their reference register on the propagated tree, so the parasitics come first.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# reference pins, as the constraints resolved them
set flat $::env(WORK)/flat_[string map {" " _} $label].sdc
write_sdc -no_timestamp $flat
set handle [open $flat]
set references [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $handle
dict for {clock pin} $references {
    puts "$label reference: $clock $pin"
}

# worst setup and hold slack of each port, over the paths that start or end at it
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set slacks [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $side $port -path_delay $delay]
        if {[llength $paths]} {
            dict set slacks $name $check [get_property [lindex $paths 0] slack]
        }
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set groups [list \
    "send request" [list send_req_valid send_req_ready {*}[bus send_req_data 64]] \
    grant [list grant_valid grant_ready {*}[bus grant_data 64]] \
    completion [list cpl_valid cpl_ready {*}[bus cpl_data 32]] \
    "retransmit command" [list rtx_valid rtx_ready {*}[bus rtx_data 64]] \
    "ACK event" [list ack_valid ack_ready {*}[bus ack_data 128]] \
    "ring in" [list ring_in_valid {*}[bus ring_in_data 32]] \
    "ring out" [list ring_out_valid {*}[bus ring_out_data 32]] \
    "scan_in, scan_out" [concat [bus scan_in 24] [bus scan_out 24]] \
    "rst_n, ring_rst_n" {rst_n ring_rst_n} \
    "scan_en, test_mode" {scan_en test_mode} \
    "every port but resets" [lsearch -all -inline -not -regexp [dict keys $slacks] {^(rst_n|ring_rst_n)$}]]
foreach {group names} $groups {
    set line [format "%s ports: %-22s" $label $group]
    foreach check {setup hold} {
        set worst {}
        foreach name $names {
            if {[dict exists $slacks $name $check]} {
                set slack [dict get $slacks $name $check]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $name]
                }
            }
        }
        if {$worst eq ""} {
            append line [format "  %s %9s %-20s" $check - "not timed"]
        } else {
            append line [format "  %s %9.1f %-20s" $check {*}$worst]
        }
    }
    puts $line
}

# input slew from the driving cell of the constraints
set slowest {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        if {$name in $clock_ports} {
            puts [format "%s slew: %s %s %.1f ps" $label $name $edge $slew]
        } elseif {$slowest eq "" || $slew > [lindex $slowest 0]} {
            set slowest [list $slew $name $edge]
        }
    }
}
puts [format "%s slew: slowest data input %.1f ps, %s %s" $label {*}$slowest]

# Arrivals at the reference pins are nominal, so the derates of the constraints are taken off.
unset_timing_derate
dict for {clock pin} $references {
    puts [format "%s reference arrival: %s %.1f ps without derates" $label $clock [get_property [get_pins $pin] arrival_max_rise]]
}

puts "integration_timing: PASS"
