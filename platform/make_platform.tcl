#!/usr/bin/env tclsh
# usage: make_platform.tcl SETTINGS KIT_DIR OUT_DIR

lassign $argv settings_file kit_dir out_dir
if {$out_dir eq "" || ![file isdirectory $kit_dir]} {
    puts stderr "usage: make_platform.tcl SETTINGS KIT_DIR OUT_DIR"
    exit 2
}

# settings, make syntax
set text [read [set handle [open $settings_file]]]
close $handle
set text [regsub -all {\\\n\s*} $text " "]
set settings [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s*([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        puts stderr "make_platform: unparsed line in $settings_file: $line"
        exit 1
    }
    dict set settings $name [regsub -all {\s+} $value " "]
}
foreach name {KIT_NAME ASAP7_USE_VT CORNER CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_ONLY_LAYERS
              DONT_USE_CELLS CTS_BUF_LIST HOLD_FIX_CELLS TAP_CELL_NAME FILL_CELLS SLVT_MAX_PERCENT} {
    if {![dict exists $settings $name]} {
        puts stderr "make_platform: $settings_file sets no $name"
        exit 1
    }
}

# link the kit, then replace the files that change
file delete -force $out_dir
file mkdir $out_dir
foreach entry [glob -directory $kit_dir -tails *] {
    if {$entry in {config.mk openRoad}} continue
    file link -symbolic [file join $out_dir $entry] [file normalize [file join $kit_dir $entry]]
}
file mkdir [file join $out_dir openRoad]
foreach entry [glob -directory [file join $kit_dir openRoad] -tails *] {
    if {$entry eq "make_tracks.tcl"} continue
    file link -symbolic [file join $out_dir openRoad $entry] [file normalize [file join $kit_dir openRoad $entry]]
}

# tracks: none on the power-only layers, so no signal can be routed there
set kit_tracks [open [file join $kit_dir openRoad make_tracks.tcl]]
set tracks [open [file join $out_dir openRoad make_tracks.tcl] w]
set dropped 0
while {[gets $kit_tracks line] >= 0} {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in [dict get $settings POWER_ONLY_LAYERS]} {
        incr dropped
        continue
    }
    puts $tracks $line
}
close $kit_tracks
close $tracks
if {$dropped != [llength [dict get $settings POWER_ONLY_LAYERS]]} {
    puts stderr "make_platform: found $dropped of the power-only layers' tracks in the kit"
    exit 1
}

# config.mk: the kit's, with the project's lists and layers
set kit_config [open [file join $kit_dir config.mk]]
set config [open [file join $out_dir config.mk] w]
set replaced [dict create]
puts $config "export ASAP7_USE_VT = [dict get $settings ASAP7_USE_VT]"
puts $config ""
set skipping 0
while {[gets $kit_config line] >= 0} {
    if {$skipping} {
        set skipping [regexp {\\\s*$} $line]
        continue
    }
    if {[regexp {^export\s+(DONT_USE_CELLS|MAX_ROUTING_LAYER|MIN_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|CORNER|ADDER_MAP_FILE|TAP_CELL_NAME|FILL_CELLS|TIEHI_CELL_AND_PORT|TIELO_CELL_AND_PORT)\s*[?+:]?=} $line -> name]} {
        set skipping [regexp {\\\s*$} $line]
        if {![dict exists $replaced $name] && [dict exists $settings $name] && $name ne "FILL_CELLS"} {
            puts $config "export $name = [dict get $settings $name]"
        }
        dict set replaced $name 1
        continue
    }
    puts $config $line
}
close $kit_config
foreach name {DONT_USE_CELLS MAX_ROUTING_LAYER CORNER ADDER_MAP_FILE TAP_CELL_NAME FILL_CELLS} {
    if {![dict exists $replaced $name]} {
        puts stderr "make_platform: the kit's config.mk has no $name line to replace"
        exit 1
    }
}

puts $config ""
puts $config "# corners for repair and timing"
puts $config "export CORNERS = [dict get $settings CORNERS]"
puts $config "export WC_LIB_FILES = \$(WC_NLDM_LIB_FILES) \$(ADDITIONAL_LIBS)"
puts $config "export BC_LIB_FILES = \$(BC_NLDM_LIB_FILES) \$(ADDITIONAL_LIBS)"
puts $config ""
puts $config "# synthesis"
puts $config "export SYNTH_ARGS = [dict get $settings SYNTH_ARGS]"
puts $config ""
puts $config "# physical cells, after the kit adds its other flavours' fillers"
puts $config "export FILL_CELLS = [dict get $settings FILL_CELLS]"
puts $config ""
puts $config "# clock tree, hold repair and Vt limit"
foreach name {CTS_BUF_LIST CLOCK_INVERTERS HOLD_FIX_CELLS SLVT_MAX_PERCENT} {
    puts $config "export $name = [dict get $settings $name]"
}
close $config

puts "make_platform: [file normalize $out_dir] from [file normalize $kit_dir]"
