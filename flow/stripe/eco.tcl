# Stripe timing ECO on the routed database

source $::env(STRIPE_FLOW)/setup.tcl
set ::clock_tree_built 1
read_stage 5_route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]

# Read the routes' parasitics at each corner
# They were extracted in a session of their own, because extraction drops
# the router's patches from the wires in memory, and the router then
# takes every changed wire for a new violation. The kit has one set of
# extraction rules, so both corners read the same SPEF, each by its own
# read, because a single read leaves the fast corner without parasitics.
proc read_extracted {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach {corner side text} {SS max "setup at SS" FF max "setup at FF" SS min "hold at SS" FF min "hold at FF"} {
    puts "stripe: $label, $text: [corner_slack $corner $side]"
  }
}

read_extracted $build/5_route.spef
report_slack "routed"

# Keep the routes as they are when nothing fails
# A fresh router session reports markers on the unchanged routes (see
# below), so the repair runs only where the extracted slack asks for it.
set worst {}
foreach {corner side} {SS max FF max SS min FF min} {
  lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
if {[tcl::mathfunc::min {*}$worst] >= 0} {
  puts "stripe: no setup or hold miss on the extracted routes, so the routes stay as they are"
  write_stage 5_3_eco
  exit
}

# Note every cell's place and master, and every net's pins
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
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_state $net]
}

# Repair setup and hold at both corners on the extracted routes
# Nets that the repair changes are routed globally again and estimated
# from those routes, and every other net keeps its extracted parasitics.
# The margins are those of the earlier stages.
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5
report_slack "repaired, estimated"

# Legalise the new and resized cells alone
# Every other movable cell is locked while the legaliser runs, so that
# its routes stay valid.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_fenced
lower_into_spine
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed cells
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "stripe: $added cells added, $changed resized or moved, $removed removed"

# Unroute every net whose pins changed
# A new net, a net with a new, removed, moved or resized cell on it, is
# routed again. All other wires stay as they are.
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  unroute $net
  dict set rerouted $name 1
}
puts "stripe: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# Keep guides on the nets to route alone
# The detailed router routes every net that has guides, and the guides of
# global routing are still in the database, so with them it would lay a
# second route over every existing wire. Every other net's guides are set
# aside, and its wires stay as they are.
proc set_guides_aside {net} {
  global guides
  set kept {}
  foreach guide [$net getGuides] {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $kept]} {
    dict set guides [$net getName] $kept
    $net clearGuides
  }
}

set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  set_guides_aside $net
}

# Give a net its guides back
proc restore_guides {net} {
  global guides
  if {![dict exists $guides [$net getName]]} {
    error "stripe: no guides kept for [$net getName]"
  }
  foreach kept [dict get $guides [$net getName]] {
    lassign $kept layer via_layer box term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# Route the changed nets in detail
# The router may stop with DRT-1231 on a pin of an untouched net that the
# new cells left without an access point. That net is unrouted and given
# its guides back, and the router runs again. The router names the pin in
# its log and not in the Tcl error, which holds the message id alone, so
# its output is kept and searched. Its repair of markers can also rip up
# an untouched net, which has no guides and is left open or shorted (two
# open nets and seven M4 shorts between two others in run 024), so every
# net left open or named by a marker is routed again from its own guides,
# with the guides of the nets routed by then set aside. Up to five attempts
# are made for these, and eight in all. A fresh router session on the routed stripe of the earlier tile
# reported about 1,000 markers on unchanged routes, where the sign-off
# routing check found none, and its iterations barely reduced them: 567
# and then 485 markers, all M1 and M2 spacing, in eight minutes each on 12
# threads. The iterations are therefore capped at four, which routes the
# changed nets and repairs their own markers, and the sign-off routing
# check judges what is left.
proc route_again {net} {
  global rerouted
  unroute $net
  if {![llength [$net getGuides]]} {
    restore_guides $net
  }
  dict set rerouted [$net getName] 1
}

file delete -force $build/reports/5_3_eco_drc.rpt
set routed_again [dict keys $rerouted]
set attempt 1
while {[dict size $rerouted]} {
  if {$attempt > 8} {
    error "stripe: the ECO's nets are not all routed after eight attempts"
  }
  incr attempt
  if {[catch {tee -variable route_log [list detailed_route \
      -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 3]} message]} {
    set found [regexp {DRT-1231\]\s+Pin (\S+)/([A-Za-z0-9_]+) does not have access point} $route_log -> cell pin]
    if {!$found} {
      set found [regexp {DRT-1231.*No access point for (\S+)/([A-Za-z0-9_]+)} "$message\n$route_log" -> cell pin]
    }
    if {!$found} {
      error "stripe: detailed routing of the ECO failed: $message"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "stripe: detailed routing of the ECO failed on $cell/$pin, which has no net to route again"
    }
    set net [[$inst findITerm $pin] getNet]
    puts "stripe: no access point on $cell/$pin, so [$net getName] is routed again"
    route_again $net
    lappend routed_again [$net getName]
    continue
  }

  # Route again every net left open or on a marker
  tee -quiet -variable check_log {design_is_routed -verbose}
  set open {}
  foreach {line name} [regexp -all -inline {Net (\S+) is not routed} $check_log] {
    lappend open $name
  }
  if {[file exists $build/reports/5_3_eco_drc.rpt]} {
    set stream [open $build/reports/5_3_eco_drc.rpt]
    foreach {token name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      if {[$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
        lappend open $name
      }
    }
    close $stream
  }
  set open [lsort -unique $open]
  if {[llength $open] && $attempt > 5} {
    puts "stripe: [llength $open] nets are still open or on markers after [expr {$attempt - 1}] attempts"
    break
  }
  foreach name [dict keys $rerouted] {
    if {$name ni $open} {
      set_guides_aside [$block findNet $name]
    }
  }
  set rerouted {}
  foreach name $open {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "stripe: no net $name to route again"
    }
    puts "stripe: $name is left open or on a marker, so it is routed again"
    route_again $net
    lappend routed_again $name
  }
}
if {![design_is_routed -verbose]} {
  error "stripe: some nets are left unrouted after the ECO"
}
set markers 0
if {[file exists $build/reports/5_3_eco_drc.rpt]} {
  set stream [open $build/reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "stripe: [llength [lsort -unique $routed_again]] nets routed again in [expr {$attempt - 1}] attempts, $markers router markers left"
global_connect
write_stage 5_3_eco

# Report the repaired routes
# The database is written first, because extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_extracted $build/5_3_eco.spef
report_slack "ECO routed"
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $build/reports/5_3_eco_hold.rpt
