set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    utl::error FLW 710 "scan_en has no net to drive the scan enables"
}
set scan_enable [$scan_enable_port getNet]

set registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_[LR]$} $master_name]} {
        lappend registers $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        utl::error FLW 711 "[$inst getName] is a $master_name, which has no scan flip-flop to replace it"
    }
}

# odb's swapMaster refuses a master with more pins, so each register is rebuilt under its own name.
# SI is looped to the register's own QN until the chains are stitched after global placement.
set swapped 0
foreach inst $registers {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

utl::info FLW 712 "scan swap: $swapped registers replaced by SDFH"
if {$swapped == 0} {
    utl::error FLW 713 "scan swap found no register to replace"
}
