# Stripe timing repair after the clock trees

source $::env(STRIPE_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage 4_1_tree
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Repair at both corners against the built tree
# Port delays follow the mean register arrival, which the tree set, so
# the constraints are read again first. Hold is repaired to 5 ps above
# zero, because flat timing reads hold at the tile boundary a few ps
# worse than the tile's own view.
read_sdc $sdc_func
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Repair hold again against the moved mean
read_sdc $sdc_func
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

# Legalise and check
adopt_fenced
lower_into_spine
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_stage 4_cts
