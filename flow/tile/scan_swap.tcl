# Budgie-TDCR tile scan flip-flops

source [file dirname [info script]]/libraries.tcl
read_verilog $::env(TILE_NETLIST)
link_design tdcr_tile

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flip-flop for its scan twin
# The scan twin has two more pins, which dbInst swapMaster refuses, so each
# flip-flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 1 "No scan twin for $name ($master_name)."
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flip-flops for SDFH."

# refuse flip-flops and latches without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        utl::error FLW 2 "[$inst getName] ([$master getName]) has no scan twin."
    }
}

write_db $::env(TILE_BUILD)/2_1_scan.odb
