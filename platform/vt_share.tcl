# usage: ODB=design.odb SLVT_MAX_PERCENT=35 openroad -no_init -exit platform/vt_share.tcl

foreach name {ODB SLVT_MAX_PERCENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "vt_share: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "vt_share: FAIL, no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# logic instances by flavour; taps, fillers and macros carry no logic
set counts [dict create L 0 R 0 SL 0]
set failures 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
        puts "vt_share: FAIL, [$inst getName] is a [$master getName] of no known flavour"
        incr failures
        continue
    }
    dict incr counts $flavour
    if {$flavour eq "SL" && [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        puts "vt_share: FAIL, register or clock gate [$inst getName] is SLVT"
        incr failures
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt_share: FAIL, no logic instances in $::env(ODB)"
    exit 1
}

# clock network: every cell from a clock port to the register clock pins
proc clock_cells {net seen} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
        dict set seen [$inst getName] [$master getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set seen [clock_cells [$output getNet] $seen]
            }
        }
    }
    return $seen
}
set clock_network [dict create]
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set clock_network [clock_cells [$bterm getNet] $clock_network]
    }
}
dict for {name master} $clock_network {
    if {[string match *_ASAP7_75t_SL $master]} {
        puts "vt_share: FAIL, clock cell $name is a $master"
        incr failures
    }
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: %d logic instances, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %s%%), %d clock cells" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $::env(SLVT_MAX_PERCENT) [dict size $clock_network]]
if {$share > $::env(SLVT_MAX_PERCENT)} {
    puts "vt_share: FAIL, SLVT share over the limit"
    incr failures
}
if {$failures} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
