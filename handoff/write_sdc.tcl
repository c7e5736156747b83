proc fail {message} {
    puts "write_sdc: FAIL $message"
    exit 1
}

set design $::env(DESIGN_NAME)

set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set mode $::env(MODE)
set source_sdc [file join $::env(PROJECT_ROOT) constraints ${design}_$mode.sdc]
if {![file exists $source_sdc]} {
    fail "no constraints $source_sdc"
}

read_db $results/6_final.odb
source [file join $::env(PROJECT_ROOT) scripts corner_libraries.tcl]
if {[catch {read_corner_libraries $platform WC} message]} {
    fail $message
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC looks up as it is read, so
# the parasitics come first, as in sign-off.
read_spef $out/${design}.spef
set ::clock_tree_built 1
read_sdc $source_sdc
write_sdc -no_timestamp $out/logs/flat_$mode.sdc

# reference pin of each clock, as the constraints resolved it
set handle [open $out/logs/flat_$mode.sdc]
set flat [split [read $handle] \n]
close $handle
set reference [dict create]
foreach line $flat {
    if {[regexp {_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
            fail "clock $clock has port delays against two reference pins"
        }
        dict set reference $clock $pin
    }
}

# The hand-off copy has the reference pins written in and the clocks propagated, so it needs neither the
# sign-off helper nor the flow's clock_tree_built flag.
set handle [open $source_sdc]
set lines [split [string trimright [read $handle]] \n]
close $handle
set variables [dict create]
set kept {}
set inside 0
foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl$} $line]} continue
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        if {![dict exists $reference $clock]} {
            fail "no port delay of $clock has a reference pin"
        }
        dict set variables $variable "-clock $clock -reference_pin \[get_pins \{[dict get $reference $clock]\}\]"
        continue
    }
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        set inside 1
        continue
    }
    if {$inside && $line eq "\}"} {
        set inside 0
        continue
    }
    if {$inside} {
        set line [string trimleft $line]
    }
    dict for {variable words} $variables {
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    if {$line eq "" && [lindex $kept end] eq ""} continue
    lappend kept $line
}
set text [join $kept \n]
foreach construct {{{*}} at_mean_arrival clock_tree_built sdc.tcl} {
    if {[string first $construct $text] >= 0} {
        fail "$construct is left in the hand-off constraints"
    }
}
set handle [open $out/${design}_$mode.sdc w]
puts $handle "# written by handoff/write_sdc.tcl from constraints/${design}_$mode.sdc and the final layout"
puts $handle $text
close $handle
dict for {clock pin} $reference {
    puts "write_sdc: $clock reference pin $pin"
}

puts "write_sdc: PASS"
