# Stripe routed and congestion pictures

read_db $::env(STRIPE_BUILD)/6_final.odb
gui::show "source $::env(STRIPE_FLOW)/routed_view.tcl" false
