proc fail {message} {
    puts "read_back: FAIL $message"
    exit 1
}

set design $::env(DESIGN_NAME)

set out $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)
lassign $::env(OUTLINE) width height

# kit LEFs, technology first, then the block's abstract
set handle [open $out/logs/lefs.txt]
set lefs [split [string trim [read $handle]] \n]
close $handle
set tech [lsearch -all -inline -regexp $lefs {_tech_[^/]*\.lef$}]
if {[llength $tech] != 1} {
    fail "expected one technology LEF in $out/logs/lefs.txt, found [llength $tech]"
}
read_lef -tech $tech
foreach lef $lefs {
    if {$lef ne $tech} {
        read_lef -library $lef
    }
}
read_lef -library $out/${design}.lef

set master [[ord::get_db] findMaster ${design}]
if {$master eq "NULL"} {
    fail "the abstract defines no ${design}"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::microns)}]
}
if {[$master getType] ne "BLOCK"} {
    fail "${design} is of class [$master getType], not BLOCK"
}
if {![$master getSymmetryX] || ![$master getSymmetryY] || [$master getSymmetryR90]} {
    fail "${design} does not allow exactly the mirrors about X and Y"
}
if {abs([um [$master getWidth]] - $width) > 0.001 || abs([um [$master getHeight]] - $height) > 0.001} {
    fail [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]] $width $height]
}

# signal pins on their edges, M1 to M7
set west_groups {send_req grant cpl rtx}
set misplaced {}
set south_x {}
set signals [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
    }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] $layers [llength $boxes]]
        continue
    }
    dict set signals $name [$mterm getIoType]
    set box [lindex $boxes 0]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set side [expr {$x0 <= 0 ? "west" : ($x1 >= $width ? "east" : ($y0 <= 0 ? "south" : ($y1 >= $height ? "north" : "inside")))}]
    set interface [regsub {_(valid|ready|data)$} [regsub {\[\d+\]$} $name ""] ""]
    if {$interface in $west_groups} {
        set wanted west
    } elseif {$interface eq "ack"} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted || [llength $boxes] != 1 || ![regexp {^M[1-7]$} $layers]} {
        lappend misplaced "$name on $side $layers"
    }
    if {$side eq "south"} {
        lappend south_x $name $x0
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 4]"
}
set westmost [lindex [lsort -real -stride 2 -index 1 $south_x] 0]
if {$westmost ne "clk"} {
    fail "the westmost south pin is $westmost, not clk"
}
puts "read_back: [dict size $signals] signal pins on their edges on M1 to M7, clk westmost on the south edge"

# supplies on M9 only
foreach {name kind} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        fail "no supply pin $name"
    }
    lassign [dict get $supplies $name] type layers count
    if {$type ne $kind || $layers ne "M9"} {
        fail "$name is a $type pin on $layers"
    }
    puts "read_back: $name $kind pin, $count shapes on M9"
}
if {[dict size $supplies] != 2} {
    fail "supply pins [dict keys $supplies]"
}

# obstructions over the whole outline on M1 to M8, none on M9
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9"} {
        fail "the abstract obstructs M9, where the supply pins are"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $layer
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} {
        fail "no obstruction covers the outline on $layer"
    }
}
puts "read_back: obstructions cover the outline on [join [lsort -unique $covered] {, }]"

# netlist
read_verilog $netlist
link_design ${design}
set block [ord::get_db_block]
set ports 0
set supply_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $supplies $name]} {
        lappend supply_ports $name
        continue
    }
    incr ports
    if {![dict exists $signals $name]} {
        fail "port $name of the netlist has no pin in the abstract"
    }
    if {[dict get $signals $name] ne [$bterm getIoType]} {
        fail "port $name is [$bterm getIoType] in the netlist and [dict get $signals $name] in the abstract"
    }
}
if {$ports != [dict size $signals]} {
    fail "the netlist has $ports signal ports, the abstract [dict size $signals] signal pins"
}

set instances 0
set physical 0
set loose 0
foreach inst [$block getInsts] {
    incr instances
    set signal_pins 0
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
                incr loose
            }
        } else {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        incr physical
    }
}
if {$instances != $::env(INSTANCES)} {
    fail "the netlist has $instances instances, the database $::env(INSTANCES)"
}
if {$::env(SUPPLIES)} {
    if {[lsort $supply_ports] ne {VDD VSS}} {
        fail "supply ports [lsort $supply_ports] in the netlist"
    }
    if {$loose} {
        fail "$loose supply pins are not on VDD or VSS"
    }
} elseif {$physical || [llength $supply_ports]} {
    fail "$physical physical-only instances and supply ports [lsort $supply_ports] in the netlist"
}
puts "read_back: [file tail $netlist] linked, $instances instances ($physical physical-only), $ports ports matching the abstract"

puts "read_back: PASS"
