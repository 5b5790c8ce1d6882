# Budgie-TDCR tile routed repair

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(TILE_BUILD)/5_route.odb
set ::tile_scan_free 1
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set reports $::env(TILE_BUILD)/reports
set block [ord::get_db_block]

# hold slew to the sign-off limit
# The kit's tables allow more at the fast corners, while sign-off takes
# 320 ps at every corner.
set_max_transition 320 [current_design]

# read the routes' parasitics at each corner
# They come from the timing report's session, because extraction here
# would drop the router's patches from the wires in memory, and the router
# would then take every such wire for a new violation. Each corner reads
# the SPEF itself, because one read leaves the fast corner without them.
foreach corner {ss ff} { read_spef -corner $corner $::env(TILE_BUILD)/5_route_func.spef }

# Report slack at both corners.
proc report_corners {label} {
    foreach corner {ss ff} {
        foreach side {max min} {
            set scene [sta::find_scene $corner]
            puts [format "%s: %s %s slack %.1f ps, total %.1f ps" $label $corner $side \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}
report_corners "Routed"
report_check_types -max_slew -max_capacitance -violators

# note every cell and every net's pins
proc cell_state {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [cell_state [$iterm getInst]]]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_state $net]
}

# route globally for the incremental routing of the changes
global_route -congestion_iterations 50
global_route -start_incremental

# repair slew, setup and hold on the routes
# Nets that the repair changes are estimated from their placement, every
# other net keeps its extracted parasitics. Estimates from global routes
# stop repair_design here, on nets that the repair itself has just split
# (RSZ-0074). Hold gets 6 ps of margin, because flat timing reads hold
# inside the tile 4 to 6 ps worse than the tile alone.
est::set_parasitics_src placement
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 6
report_corners "Repaired, estimated"

# legalise the new and changed cells alone
# They keep a site from every other cell, so that none of them takes the
# access points of an old cell's pins.
set_placement_padding -global -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# route every signal net again from its guides
# Routing only the changed nets stopped in its third iteration on pins of
# untouched nets that the router had torn up (DRT-1231, on a different pin
# each time), so every signal wire is removed and the router starts again
# from the guides. The unchanged nets keep the guides of the global
# routing above, and the changed ones get new guides.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]} { incr changed }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $changed nets changed."
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.drc
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1 -droute_end_iter 20
if {![design_is_routed]} {
    utl::error FLW 22 "Some nets are left unrouted after the repair."
}
puts "Detailed routing left [detailed_route_num_drvs] markers."

# check the result
global_connect
require_supplies
require_constrained
write_db $::env(TILE_BUILD)/5_eco.odb
