# Stripe placement repair and legalisation

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 3_2_scan
set_routing_layers -signal M2-M7 -clock M4-M7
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
adopt_fenced
lower_into_spine

# Legalise
# A repair buffer dropped over a tile lies up to 80 um from the nearest
# row, beyond the legaliser's default reach.
detailed_placement -max_displacement {100 100}
check_placement -verbose
write_stage 3_place
