# Stripe detailed routing

source $::env(STRIPE_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_global_route
file mkdir $build/reports

# Route in detail up to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "stripe: some nets are left unrouted"
}

# Check antennas
# The kit's technology LEF states no antenna rules, so this check finds
# nothing and no diodes are added. The kit has no diode cell either.
check_antennas -report_file $build/reports/5_route_antenna.rpt
write_stage 5_route
