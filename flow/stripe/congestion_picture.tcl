# Stripe congestion map

read_db $::env(STRIPE_BUILD)/4_cts.odb

# Route the clock tree's database globally with the routing stage's layers
# and adjustment. The final database has no global routes to map, since
# the router skips nets that already have wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

gui::show "source $::env(STRIPE_FLOW)/congestion_view.tcl" false
