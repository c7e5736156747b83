proc fail {message} {
    puts "write_views: FAIL $message"
    exit 1
}

set design $::env(DESIGN_NAME)

set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($microns)}]
set height [expr {[$die dy] / double($microns)}]
puts [format "write_views: outline %.3f %.3f" $width $height]

# kit LEFs and macros in use
set lefs [open $out/logs/lefs.txt w]
foreach name [concat [[ord::get_db_tech] getName] [lmap lib [[ord::get_db] getLibs] {$lib getName}]] {
    set lef $platform/lef/$name.lef
    if {![file exists $lef]} {
        fail "no LEF $lef for library $name"
    }
    puts $lefs $lef
}
close $lefs
set macros [open $out/logs/macros.txt w]
set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $names} {
        lappend names [$master getName]
    }
}
puts $macros [join [lsort $names] \n]
close $macros

# physical-only cells: fill, decap and tap have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr physical_count
    }
}
set total [llength [$block getInsts]]
puts "write_views: instances $total physical $physical_count logical [expr {$total - $physical_count}]"

# netlists
write_verilog -remove_cells $physical $out/${design}.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# M9 holds the supply pins only
set pins {}
set wires {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $pins] || [lsort $pins] ne [lsort $wires]} {
    fail "the M9 supply pins ([llength $pins] shapes) are not exactly the M9 mesh ([llength $wires] shapes)"
}
puts "write_views: the M9 mesh is [llength $pins] shapes, every one a VDD or VSS pin"

# abstract
set raw $out/logs/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND ${design}" $text]
if {$start < 0 || $end < $start} {
    fail "no obstruction section in $raw"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]]
set layers [lmap {match layer} $layers {set layer}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} {
        fail "the abstract has no obstruction on $layer"
    }
}

# The writer covers each used layer only up to the extent of the block's shapes, and M9 as well. Every obstruction
# is widened to the outline so that no chip wire can pass along an edge, and the M9 one is dropped because every
# M9 shape of the block is a VDD or VSS pin, which the chip grid must reach.
set obstruction "\n  OBS"
foreach layer $layers {
    if {$layer eq "M9"} continue
    append obstruction [format "\n    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;" $layer $width $height]
}
set text [string replace $text $start $end "$obstruction\n"]

# The block may be placed mirrored about either axis, which a chip placer allows only when the abstract says so.
if {[regsub {\n(\s*)CLASS BLOCK ;\n} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;\n" text] != 1} {
    fail "no CLASS BLOCK line in the abstract to follow with its symmetry"
}
set handle [open $out/${design}.lef w]
puts -nonewline $handle $text
close $handle

puts "write_views: PASS"
