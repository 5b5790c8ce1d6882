# Stripe global placement

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_6_spine

# Signals route on M2 to M7, clocks from M4
# M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Place with timing
# The spine head's fence holds about 1,650 um2 of cells on 2,770 um2 of
# free rows, so the target density must stay well above its 0.6.
global_placement -timing_driven -density 0.7
write_stage 3_1_global_place
