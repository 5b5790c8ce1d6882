# Stripe parasitics of the routed database

source $::env(STRIPE_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage $::env(STRIPE_STAGE)

# Extract and write the SPEF
# The database is not written again, because extraction rewrites the
# wires in memory and drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STRIPE_STAGE).spef
puts "stripe: wrote $build/$::env(STRIPE_STAGE).spef"
