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

# keep the routes when nothing fails
# The repair below routes again and is kept for what the routing stage
# leaves, so it runs only when the extracted routes miss a limit.
set worst {}
foreach corner {ss ff} {
    foreach side {max min} {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if {[tcl::mathfunc::min {*}$worst] >= 0 && $slew_misses == 0 && $cap_misses == 0} {
    puts "ECO: no miss on the extracted routes, so the routes stay as they are."
    write_db $::env(TILE_BUILD)/5_eco.odb
    exit
}
puts "ECO: worst slack [tcl::mathfunc::min {*}$worst] ps, $slew_misses slew and $cap_misses capacitance misses."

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

# unroute every net whose pins changed
proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
    unroute $net
    dict set rerouted $name 1
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [dict size $rerouted] nets to route again."
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.drc

# keep guides on the changed nets alone
# The detailed router routes every net that has guides, so with the old
# guides kept it would lay a second route over every existing wire.
set guides {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $kept]} {
        dict set guides [$net getName] $kept
        $net clearGuides
    }
}

# Give a net its guides back.
proc restore_guides {net} {
    global guides
    if {![dict exists $guides [$net getName]]} {
        utl::error FLW 23 "No guides kept for [$net getName]."
    }
    foreach kept [dict get $guides [$net getName]] {
        lassign $kept layer via_layer box term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
    }
}

# route the changed nets in detail
# The router can stop with DRT-1231 on a pin of an untouched net that it
# has torn up. That net is unrouted, given its guides back and the router
# runs again, at most three times. The pin is read from the router's log.
# On the first routed tile this happened in the third iteration on a
# different pin each time, and removing every wire to route the whole
# tile again stopped global routing (GRT-0232), so the routing stage
# repairs slew with a margin and this stage is the fallback.
set attempt 1
set route_log $reports/5_eco_route.log
while {[catch {tee -file $route_log [list detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1 \
        -droute_end_iter 20]}]} {
    set stream [open $route_log]
    set found [regexp {Pin (\S+)/(\S+) does not have access point} [read $stream] -> cell pin]
    close $stream
    if {$attempt > 3 || !$found} {
        utl::error FLW 24 "Detailed routing of the repair failed, see $route_log."
    }
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    if {[dict exists $rerouted [$net getName]]} {
        utl::error FLW 25 "No access point on $cell/$pin, whose net [$net getName] was already routed again."
    }
    puts "ECO: no access point on $cell/$pin, so [$net getName] is routed again."
    unroute $net
    restore_guides $net
    dict set rerouted [$net getName] 1
    incr attempt
}
if {![design_is_routed]} {
    utl::error FLW 22 "Some nets are left unrouted after the repair."
}
puts "Detailed routing left [detailed_route_num_drvs] markers."

# check the result
global_connect
require_supplies
require_constrained
write_db $::env(TILE_BUILD)/5_eco.odb
