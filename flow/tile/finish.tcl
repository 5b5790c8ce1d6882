# Budgie-TDCR tile finishing

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(TILE_BUILD)/5_eco.odb

# fill the free sites
# Decap cells are left out, because their inner M1 shapes can break spacing
# to wires drawn before them.
set fillers {}
foreach flavour $::env(TILE_VT) {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# check supplies, antennas and routing
global_connect
require_supplies
check_antennas
if {![design_is_routed]} {
    utl::error FLW 30 "Some nets are left unrouted."
}
report_design_area

# write the final views
write_db $::env(TILE_BUILD)/6_final.odb
write_def $::env(TILE_BUILD)/6_final.def
write_verilog $::env(TILE_BUILD)/6_final.v
