# Budgie-TDCR tile clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(TILE_BUILD)/3_place.odb
set ::tile_scan_free 1
read_constraints $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, nearly three times the
# M5 that carries the tree's trunks. The tree builder would then size and
# space its buffers for wires that are never drawn.
set_wire_rc -clock -layer M5

# build the tree from the south clock pin
# The tree starts at core_clk and runs through every clock gate wrapper
# (u_icg), which gets a subtree of its own for its gated registers.
set clock_port [get_ports core_clk]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock tree from [get_name $clock_port] through [llength $gates] clock gates."
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair at both corners
# Hold is repaired to 6 ps above zero, because flat timing across the
# stripe reads hold inside the tile 4 to 6 ps worse than the tile alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# check the result
global_connect
require_supplies
require_constrained
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(TILE_BUILD)/4_cts.odb
