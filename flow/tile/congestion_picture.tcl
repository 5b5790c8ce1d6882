# Budgie-TDCR tile congestion map

read_db $::env(TILE_BUILD)/4_cts.odb

# Route the clock tree's database globally as the routing stage does first,
# with its layers and adjustment. The final database has no global routes
# to map, since the router skips nets that already have wires.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose

gui::show "source [file dirname [info script]]/congestion_view.tcl" false
