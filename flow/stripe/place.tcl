# Stripe placement

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_6_spine

# Signals route on M2 to M7, clocks from M4
# M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Place with timing
# The spine head's fence holds about 1,650 um2 of cells on 2,770 um2 of
# free rows, so the target density must stay well above its 0.6.
global_placement -timing_driven -density 0.7
estimate_parasitics -placement

# Free the relay stations packed before placement
set block [ord::get_db_block]
foreach inst [[$block findGroup relay_stations] getInsts] {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance, fanout and long wires, then setup
# The tile's pins carry no slew limit, so only a length limit breaks up
# the 800 um runs along the spine to them.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 10

# Adopt new buffers into the fence they were put in
# Repair buffers join no group, and the legaliser would push those inside
# the spine head out of it.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# Legalise
# A repair buffer dropped over a tile lies up to 80 um from the nearest
# row, beyond the legaliser's default reach.
detailed_placement -max_displacement {100 100}
check_placement -verbose
write_stage 3_place
