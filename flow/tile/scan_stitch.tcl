# Budgie-TDCR tile scan chains

source [file dirname [info script]]/libraries.tcl
read_db $::env(TILE_BUILD)/3_1_global_place.odb
set block [ord::get_db_block]
set chains 8

# The net behind a port's buffer, or the port's own net.
proc port_inner_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {[$net getBTermCount] == 1 && [llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The input pin of the buffer that drives an output port, or NULL.
proc port_buffer_input {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return NULL
}

# collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]

# order each chain by location
# The tile is cut into eight slices of equal flop count, west to east.
# Chain k runs north through the western half of slice k and back south
# through its eastern half, so both of its ends lie near the south pins.
set by_x [lsort -integer -index 1 $flops]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $flop_count / $chains}]
    set last [expr {($chain + 1) * $flop_count / $chains - 1}]
    set slice [lrange $by_x $first $last]
    set middle [expr {[llength $slice] / 2}]
    set north [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]
    set order [lmap flop [concat $north $south] { lindex $flop 0 }]

    # A synchroniser's first stage (stage[0] of tdcr_sync) may feed only its
    # second stage, so it never ends a chain, where it would drive a port.
    if {[regexp {(^|/)stage\\\[0\\\]} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chain_orders $order
}

# stitch QN to SI
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(TILE_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_orders $chain]
    set previous [port_inner_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        puts $report "$chain [$inst getName]"
        set previous [[$inst findITerm QN] getNet]
    }

    # end on scan_out
    set buffer_input [port_buffer_input scan_out\[$chain\]]
    if {$buffer_input ne "NULL"} {
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set bterm [$block findBTerm scan_out\[$chain\]]
        $bterm disconnect
        $bterm connect $previous
    }
    puts "Chain $chain: [llength $order] flip-flops."
}
close $report

# remove the ties that held the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [$net getBTermCount] == 0)} {
        puts "Removing unused [$inst getName]."
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

write_db $::env(TILE_BUILD)/3_2_scan.odb
