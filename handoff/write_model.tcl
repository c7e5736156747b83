proc fail {message} {
    puts "write_model: FAIL $message"
    exit 1
}

set design $::env(DESIGN_NAME)

set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNER)
read_db $results/6_final.odb
set block [ord::get_db_block]

# libraries of the corner
switch -- $corner {
    SS - FF {
        source [file join $::env(PROJECT_ROOT) scripts corner_libraries.tcl]
        if {[catch {read_corner_libraries $platform [dict get {SS WC FF BC} $corner]} libraries]} {
            fail $libraries
        }
    }
    TT {
        # The typical names come from the platform's config.mk, as the sign-off corners' do.
        set handle [open $platform/config.mk]
        set names [lsort -unique [regexp -all -inline {asap7sc7p5t_[A-Z]+_PLACEHOLDERVT_TT_nldm_[0-9]+\.lib(?:\.gz)?} [read $handle]]]
        close $handle
        if {[llength $names] != 5} {
            fail "expected five TT library names in $platform/config.mk, found [llength $names]"
        }
        set libraries {}
        foreach name $names {
            foreach flavour {L R SL} {
                lappend libraries $platform/lib/NLDM/[string map [list PLACEHOLDER $flavour] $name]
            }
        }
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [[$inst getMaster] getName] [$inst getMaster]
        }
        dict for {name master} $masters {
            if {[$master isBlock]} {
                lappend libraries $platform/lib/NLDM/$name.lib
            }
        }
        foreach library $libraries {
            if {![file exists $library]} {
                fail "no library $library"
            }
            read_liberty $library
        }
        dict for {name master} $masters {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [get_lib_cells -quiet */$name] eq ""} {
                    fail "no TT Liberty cell for $name"
                }
            }
        }
    }
    default {
        fail "CORNER must be SS, TT or FF, not '$corner'"
    }
}
set handle [open $out/logs/libraries_$corner.txt w]
puts $handle [join $libraries \n]
close $handle

# The model writer counts the input ports' driving cell into every arc, about 25 ps that the chip's own
# drivers then count again, so the constraints are read without set_driving_cell.
set handle [open $out/${design}_func.sdc]
set lines [split [read $handle] \n]
close $handle
set undriven $out/logs/model_func_$corner.sdc
set handle [open $undriven w]
foreach line $lines {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $handle $line
    }
}
close $handle

read_spef $out/${design}.spef
read_sdc $undriven

# The model takes the clock insertion from the propagated tree and leaves out the port delays, the port loads and
# the derates of the constraints, which the chip's own constraints supply.
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name ${design} $model

# The writer gives the supply pins as signal inputs, so they are rewritten as pg_pins on the corner's voltage.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text line indent voltage]} {
    fail "no nominal voltage in $model"
}
set text [string map [list $line "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"] $text]
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    if {[regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text] != 1} {
        fail "no supply pin $name in $model"
    }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

puts "write_model: PASS"
