# usage: STAGE=place|cts|grt ODB=db SDC=stage.sdc PLATFORM_DIR=dir LAYER_RC=flow/layer_rc.tcl openroad -no_init -exit scripts/stage_margins.tcl
# scripts/stage_margins.py runs one session for each stage and judges the figures.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage_margins: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set stage [setting STAGE]
set odb [setting ODB]
set sdc [setting SDC]
set platform [setting PLATFORM_DIR]
set layer_rc [setting LAYER_RC]

proc fail {message} {
    puts "stage_margins: FAIL $::stage $message"
    exit 1
}

if {$stage ni {place cts grt}} {
    fail "STAGE must be place, cts or grt"
}
foreach file [list $odb $sdc $layer_rc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

read_db $odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $platform WC} libraries]} {
    fail $libraries
}
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}
if {[get_clocks -quiet clk] eq ""} {
    fail "$sdc defines no clock clk"
}

# a built tree, with buffers or inverters driving clock nets
if {$stage in {cts grt}} {
    set tree_cells 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                incr tree_cells
            }
        }
    }
    if {$tree_cells == 0} {
        fail "$odb holds no clock tree"
    }
}

# parasitics as the stage estimated them
source $layer_rc
switch $stage {
    place {
        estimate_parasitics -placement
        set parasitics "placement estimate, [file tail $layer_rc]"
    }
    cts {
        # as the tree stage's pre-hook sets it
        set_wire_rc -clock -layer M6
        estimate_parasitics -placement
        set parasitics "placement estimate, [file tail $layer_rc], clock wires as M6"
    }
    grt {
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]] > 0} {
                incr routed
            }
        }
        if {$routed == 0} {
            fail "$odb holds no global route"
        }
        estimate_parasitics -global_routing
        set parasitics "global-route estimate, [file tail $layer_rc], $routed nets"
    }
}

# worst setup slack and its endpoint
set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    fail "no constrained setup endpoint (worst slack $worst)"
}
set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path_end eq ""} {
    fail "no setup path found"
}
set endpoint [get_full_name [get_property $path_end endpoint]]
puts "stage_margins: $stage parasitics $parasitics"
puts [format "stage_margins: %s worst setup slack %.3f ps at %s" $stage [expr {$worst * 1e12}] $endpoint]
