# Routing of the changed nets against the start's wiring

source $::env(ECO_FLOW)/setup.tcl
set ::clock_tree_built 1
set part_start [clock seconds]
read_stage $::env(ECO_ROUTE_FROM)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $build/reports
set block [ord::get_db_block]
lassign [start_state] start_database start_cells start_nets

proc part_done {name} {
  global part_start
  set now [clock seconds]
  puts "eco: routing $name took [expr {$now - $part_start}] s"
  set part_start $now
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# Note the start's wires
set start_wires {}
foreach net [[[$start_database getChip] getBlock] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set start_wires [$net getName] [wire_data $net]
}
odb::dbDatabase_destroy $start_database

# Nets routed again after DRT-1231 in earlier sessions
set retried_file $build/reports/eco_route_retried.txt
set retried {}
if {[file exists $retried_file]} {
  set stream [open $retried_file]
  set retried [split [string trim [read $stream]] "\n"]
  close $stream
}

# Find the nets to route
# A net is routed again if it is new, or if a cell on it was added,
# removed, moved or resized, and if it still has the start's wire or none.
# A changed net with a wire of its own was routed by an earlier session.
# A net that DRT-1231 left without a wire is routed too. A net left with a
# single pin (a spare's output) loses its wire and is not routed.
set to_route {}
set done 0
set open_nets 0
set wire_changes {}
foreach net [signal_nets] {
  set name [$net getName]
  set data [wire_data $net]
  set pins [expr {[llength [$net getITerms]] + [$net getBTermCount]}]
  set start_data [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_state $net]}]
  if {$pins < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr open_nets
  } elseif {$changed && [llength $data] && $data ne $start_data} {
    incr done
  } elseif {$changed || ![llength $data]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend to_route $net
  } elseif {$data ne $start_data && $name ni $retried} {
    lappend wire_changes $name
  }
}
if {[llength $wire_changes]} {
  error "eco: [llength $wire_changes] unchanged nets have wires other than the start's, such as [lindex $wire_changes 0]"
}
puts "eco: [llength $to_route] nets to route, $done routed by earlier sessions, $open_nets single-pin nets left unrouted"

# Copy a wire to its net, with every path of the given type
# The decoder returns the offsets of a patch only through reference
# arguments, which Tcl cannot pass, so they are read from the wire's own
# data, where each patch is one RECT opcode and three operands.
proc copy_wire {net wire type} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  set rect 0

  # Opcodes as the decoder numbers them
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 1 - 2 - 3 {
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [list [$decoder getRule]]
        }
        switch $op {
          0 {$encoder newPath [$decoder getLayer] $type {*}$rule}
          1 {$encoder newPath [dict get $ids [$decoder getJunctionId]] $type {*}$rule}
          2 {$encoder newPathShort [dict get $ids [$decoder getJunctionId]] [$decoder getLayer] $type {*}$rule}
          3 {$encoder newPathVirtualWire [dict get $ids [$decoder getJunctionId]] [$decoder getLayer] $type {*}$rule}
        }
      }
      4 {dict set ids [$decoder getJunctionValue] [$encoder addPoint {*}[$decoder getPoint]]}
      5 {dict set ids [$decoder getJunctionValue] [$encoder addPoint {*}[$decoder getPoint_ext]]}
      6 {dict set ids [$decoder getJunctionValue] [$encoder addVia [$decoder getVia]]}
      7 {dict set ids [$decoder getJunctionValue] [$encoder addTechVia [$decoder getTechVia]]}
      8 {
        $encoder addRect {*}[lindex $rects $rect]
        incr rect
      }
      9 {$encoder addITerm [$decoder getITerm]}
      10 {$encoder addBTerm [$decoder getBTerm]}
      default {error "eco: unexpected opcode $op in the wire of [$net getName]"}
    }
  }
  $encoder end
}


# Keep the other wires out of reach of the tools
# As in the stripe's routed ECO, every wire is detached from its net and
# kept, and the net works on an exact copy until the window is routed.
# The kept wires are attached again at the end.
set kept {}
foreach net [signal_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set kept [$net getName] $wire
    copy_wire $net $wire ROUTED
  }
}
part_done "reading"

# Route the nets globally
foreach net $to_route {
  grt::add_net_to_route $net
}
if {[llength $to_route]} {
  global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -verbose
}
part_done "global routing"

# Boxes are lists of four coordinates
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc merge_boxes {box other} {
  if {$box eq ""} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

proc bloat_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc boxes_overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc microns {box} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $box {expr {$value / 1000.0}}]]
}

# Gcells around some nets' guides and pins, within the die
proc gcell_window {nets margin} {
  set grid [[ord::get_db_block] getGCellGrid]
  set box {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [merge_boxes $box [box_of [$guide getBox]]]
    }
    foreach iterm [$net getITerms] {
      set box [merge_boxes $box [box_of [$iterm getBBox]]]
    }
  }
  lassign [bloat_box $box $margin] x0 y0 x1 y1
  lassign [box_of [[ord::get_db_block] getDieArea]] die_x0 die_y0 die_x1 die_y1
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set x0 [expr {max($die_x0, $x0 / $step * $step)}]
  set y0 [expr {max($die_y0, $y0 / $step * $step)}]
  set x1 [expr {min($die_x1, ($x1 / $step + 1) * $step)}]
  set y1 [expr {min($die_y1, ($y1 / $step + 1) * $step)}]
  return [list $x0 $y0 $x1 $y1]
}

# Group the nets into routing windows
# A window holds the nets whose guides and pins come within 20 um of each
# other, so the spares along the spine route apart from the head.
proc net_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set box [merge_boxes $box [box_of [$guide getBox]]]
  }
  foreach iterm [$net getITerms] {
    set box [merge_boxes $box [box_of [$iterm getBBox]]]
  }
  return $box
}

set clusters {}
foreach net $to_route {
  set box [net_box $net]
  set members [list $net]
  set others {}
  foreach {cluster_box cluster_nets} $clusters {
    if {[boxes_overlap [bloat_box $box 20000] $cluster_box]} {
      set box [merge_boxes $box $cluster_box]
      set members [concat $members $cluster_nets]
    } else {
      lappend others $cluster_box $cluster_nets
    }
  }
  set clusters [concat $others [list $box $members]]
}
puts "eco: [expr {[llength $clusters] / 2}] routing windows left"

# Set aside the guides of every net
# The router routes every net that has guides, so the window gets back
# only its own nets' guides.
set guides {}
foreach net [signal_nets] {
  set saved {}
  foreach guide [$net getGuides] {
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $saved]} {
    dict set guides [$net getName] $saved
    $net clearGuides
  }
}

proc restore_guides {net} {
  global guides
  if {![dict exists $guides [$net getName]]} {
    error "eco: no guides kept for [$net getName]"
  }
  foreach saved [dict get $guides [$net getName]] {
    lassign $saved layer via_layer box term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

proc wire_box {wire} {
  set box {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [merge_boxes $box [box_of [$shape cget -shape]]]
    }
  }
  return $box
}


# Route the first window in detail
# As in the stripe's routed ECO, the die and the gcell grid are narrowed to
# the window's guides and pins with 2 um around them, the other nets that
# reach into it get fixed copies of their kept wires. The stripe's ECO
# stops the router after three passes, which left the decoder's 1,471
# nets with 287 violations, so a window here gets up to 20 passes. A
# window of a few nets is clean after the first. A second router call in
# one session stopped with DRT-0406 at a place outside its window, so each
# window has a session of its own, and so has the retry after DRT-1231.
set failures {}
set window_nets [lindex $clusters 1]
set window_names {}
foreach net $window_nets {
  restore_guides $net
  dict set window_names [$net getName] 1
}
if {[llength $window_nets]} {
  set grid [$block getGCellGrid]
  set gcell_step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die_box [box_of [$block getDieArea]]
  set window [gcell_window $window_nets 2000]
  set reach [bloat_box $window 2000]
  set fixed 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $window_names $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $kept $name] && [boxes_overlap [wire_box [dict get $kept $name]] $reach]} {
      copy_wire $net [dict get $kept $name] FIXED
      incr fixed
    }
  }
  set die [odb::Rect]
  lassign $window x0 y0 x1 y1
  $die init {*}$window
  $block setDieArea $die
  $grid resetGrid
  $grid addGridPatternX $x0 [expr {($x1 - $x0) / $gcell_step + 1}] $gcell_step
  $grid addGridPatternY $y0 [expr {($y1 - $y0) / $gcell_step + 1}] $gcell_step
  puts "eco: window [microns $window], [llength $window_nets] nets to route, $fixed fixed wires beside them"
  set failed [catch {tee -variable route_log [list detailed_route \
    -output_drc $build/reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 19]} message]

  # Give back the die and the gcell grid
  $die init {*}$die_box
  $block setDieArea $die
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $gcell_step
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $gcell_step
  part_done "detailed routing"

  # Leave a net that the router found without pin access to the next session
  # The router may stop with DRT-1231 on a pin of an untouched net. It
  # names the pin in its log and not in the Tcl error. That net loses its
  # wire and is routed with the window's nets in the next session, and the
  # window's nets are left unrouted for it.
  if {$failed} {
    if {![regexp {DRT-1231\]\s+Pin (\S+)/([A-Za-z0-9_]+) does not have access point} $route_log -> cell pin]} {
      error "eco: detailed routing failed: $message"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco: detailed routing failed on $cell/$pin, which has no net to route again"
    }
    set name [[[$inst findITerm $pin] getNet] getName]
    if {[dict exists $window_names $name] || ![dict exists $kept $name] || [llength $retried] >= 3} {
      error "eco: detailed routing failed on $cell/$pin of $name, which is routed again already or after three retries"
    }
    puts "eco: no access point on $cell/$pin, so $name is routed again in the next session"
    odb::dbWire_destroy [dict get $kept $name]
    dict unset kept $name
    set stream [open $retried_file a]
    puts $stream $name
    close $stream
    foreach net $window_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set window_nets {}
  }

  # Keep the window's new wires with the others
  foreach net $window_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend failures "[$net getName] has no wire after routing"
      continue
    }
    $wire detach
    dict set kept [$net getName] $wire
  }
}

# Attach the kept wires again
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $kept [$net getName]]} {
    [dict get $kept [$net getName]] attach $net
  }
}

# Check the window's nets and new cells with the router's own rules
# A marker counts when it names a routed net or a new cell. Markers of
# untouched wires alone are the start's, and are only counted.
if {[llength $window_nets]} {
  set region {}
  foreach net $window_nets {
    set region [merge_boxes $region [wire_box [$net getWire]]]
  }
  set region [bloat_box $region 1000]
  set report $build/reports/eco_route_check.rpt
  drt::check_drc -box $region -output_file $report
  set stream [open $report]
  set ours 0
  set others 0
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set counted 0
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $window_names $name]} {
        set counted 1
      }
      if {[regexp {^inst:(.*)$} $source -> name] && ![dict exists $start_cells $name]} {
        set counted 1
      }
    }
    if {$counted} {
      incr ours
    } else {
      incr others
    }
  }
  close $stream
  puts "eco: $ours router markers on the window's nets or new cells in [microns $region], $others on untouched wires alone"
  if {$ours} {
    lappend failures "$ours router markers on the window's nets or new cells"
  }
}
if {[llength $failures]} {
  write_db $build/5_route_failed.odb
  error "eco: the window's routes fail: [join $failures {, }] (database in 5_route_failed.odb)"
}

# Hand the rest to the next session
set left [expr {[llength $to_route] - [llength $window_nets]}]
if {$left} {
  write_db $build/5_route_window.odb
  puts "eco: $left nets left for later sessions"
  exit
}

# Check that every net is routed and every untouched wire is the start's
set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "some nets are left unrouted"
}
set routed 0
set moved_wires {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_state $net]} {
    incr routed
  } elseif {[dict get $start_wires $name] ne [wire_data $net] && $name ni $retried} {
    lappend moved_wires $name
  }
}
puts "eco: $routed nets with changed pins routed, [llength $retried] untouched nets routed again after DRT-1231"
puts "eco: [llength $moved_wires] untouched nets have wires other than the start's"
if {[llength $moved_wires]} {
  lappend failures "[llength $moved_wires] untouched nets have changed wires, such as [lindex $moved_wires 0]"
}

# Check antennas
# The kit's technology LEF states no antenna rules, so this finds nothing.
check_antennas -report_file $build/reports/eco_route_antenna.rpt
part_done "checks"

if {[llength $failures]} {
  write_db $build/5_route_failed.odb
  error "eco: the ECO's routes fail: [join $failures {, }] (database in 5_route_failed.odb)"
}
global_connect
write_stage 5_route
