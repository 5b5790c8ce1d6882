# Placement of the new cells among locked ones

source $::env(ECO_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage 4_spares
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [start_state] start_database start_cells start_nets

# Take out the fill
# The start's fill cells are placed again after routing, by the final
# stage.
remove_fillers

# Cell area in the spine head against its rows
proc head_utilisation {} {
  set block [ord::get_db_block]
  set head [lindex [[$block findRegion spine_head] getBoundaries] 0]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$head xMin] && [$box xMax] <= [$head xMax]} {
      set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= [$head xMin] && [$box xMax] <= [$head xMax] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
  }
  return [format "%.1f%%" [expr {100 * $cells / $rows}]]
}

# Repair slew, capacitance and setup on the new logic
# The patch hangs new gates on a signal's nearest copy and drops the
# buffers of synthesis, so a new control signal can drive a hundred
# loads (932 ps of slew and -561 ps of setup at SS on the placement
# estimate). Start cells keep their footprint, so that none has to move.
estimate_parasitics -placement
puts "eco: placement estimate before repair, setup at SS: [corner_slack SS max]"
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100 -match_cell_footprint
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -match_cell_footprint
estimate_parasitics -placement
foreach {corner side text} {SS max "setup at SS" FF max "setup at FF" SS min "hold at SS" FF min "hold at FF"} {
  puts "eco: placement estimate after repair, $text: [corner_slack $corner $side]"
}

# Lock every cell that the start has in the same place
# A start cell that the repair resized keeps its place and is locked too.
set locked {}
set resized 0
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $start_cells $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "eco: start cell $name has moved before placement"
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $new_cells] new cells to place, [llength $locked] start cells locked, $resized of them resized in place"

# Legalise the new cells alone
# Each keeps two free sites on either side for its neighbours' pin access,
# as in the stripe's routed ECO. A head cell stays in the head's fence.
set start_places {}
foreach inst $new_cells {
  dict set start_places [$inst getName] [$inst getLocation]
}
adopt_fenced
lower_into_spine
foreach inst $new_cells {
  dpl::set_padding_inst $inst 2 2
}
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  write_db $build/5_place_failed.odb
  error "eco: the new cells found no room: $message (database in 5_place_failed.odb)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no start cell moved
set moved 0
foreach inst $locked {
  if {[lrange [dict get $start_cells [$inst getName]] 0 1] ne [lrange [cell_state $inst] 0 1]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved in legalisation"
}

# Report how far the new cells went, and where
set worst 0
set total 0.0
set box {}
foreach inst $new_cells {
  lassign [dict get $start_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
    set farthest [$inst getName]
  }
}
set head_cells 0
set head_group [$block findGroup spine_head]
foreach inst $new_cells {
  if {[$inst getGroup] eq $head_group} {
    incr head_cells
  }
}
puts [format "eco: %d new cells placed, %d in the spine head, moved %.2f um on average and %.2f um at most (%s)" \
  [llength $new_cells] $head_cells [expr {[llength $new_cells] ? $total / [llength $new_cells] / $dbu : 0}] \
  [expr {$worst / double($dbu)}] [expr {$worst ? $farthest : "none"}]]
puts "eco: cells fill [head_utilisation] of the spine head's rows, new cells included"
puts "eco: no start cell moved"
write_stage 5_place
