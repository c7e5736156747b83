read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax] [$block getDefUnits]"

# instances by kind
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind register
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# placement blockages
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
