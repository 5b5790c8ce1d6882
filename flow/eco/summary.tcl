# Final ECO database against its start

source $::env(ECO_FLOW)/setup.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
lassign [start_state] start_database start_cells start_nets
set start_block [[$start_database getChip] getBlock]

proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# Count cells, leaving out the fill
set added {}
set moved {}
set resized {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}

# List every removed start cell with its reason
# The patch gave its reasons. Any other cell was removed by the timing
# repair.
set reasons {}
set stream [open $::env(ECO_REMOVED)]
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  if {$line ne ""} {
    dict set reasons [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 2]
  }
}
close $stream
set removed 0
set fill 0
set stream [open $build/reports/eco_removed_cells.txt w]
foreach inst [$start_block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  } elseif {![dict exists $present $name]} {
    set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "removed by the timing repair"}]
    puts $stream [join [list $name [[$inst getMaster] getName] $reason] "\t"]
    incr removed
  }
}
close $stream

# Count the nets whose wires differ from the start's
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set start_net [$start_block findNet [$net getName]]
  if {$start_net eq "NULL"} {
    incr new_nets
  } elseif {[wire_data $start_net] ne [wire_data $net]} {
    incr rerouted
  }
}

puts "eco: against [file tail $::env(ECO_START)]: [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved"
puts "eco: [expr {$rerouted + $new_nets}] nets routed again ($new_nets of them new), $fill fill cells in the start, all placed again by the final stage"
if {[llength $moved]} {
  puts "eco: moved start cells: [lrange $moved 0 19]"
}
puts "eco: $removed removed start cells listed in $build/reports/eco_removed_cells.txt"
