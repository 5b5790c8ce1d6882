# Stripe fill and final views

source $::env(STRIPE_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage 5_3_eco

# Fill the rows
# Fill cells carry no metal but the rails, so they go in after routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Write the database, its DEF and the netlist
# They are written before any extraction, which drops the router's
# patches.
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
write_stage 6_final

