# Decoder patch on the routed stripe

source $::env(ECO_FLOW)/setup.tcl
read_start
set db [ord::get_db]
set block [ord::get_db_block]

# Note every signal net's pins before the patch
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

set nets_before {}
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_state $net]
}

# Read the patch
set stream [open $::env(ECO_PATCH)]
set edits [split [string trimright [read $stream] "\n"] "\n"]
close $stream
if {[lindex $edits 0] eq ""} {
  set edits {}
}
puts "eco: [llength $edits] edits in $::env(ECO_PATCH)"

# The database's net for a signal of the start netlist
# A gate of the start may be gone from the database (a buffer that repair
# removed), and its net then stands for it. A name found in neither
# stops the patch.
proc start_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    start {
      lassign $reference kind cell pin name
      set inst [$block findInst $cell]
      set net NULL
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
      if {$net eq "NULL"} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_driver $net] eq "NULL"} {
          set net NULL
        }
      }
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: [lrange $reference 1 end] of the netlists is not in the database"
  }
  return $net
}

# Count a net's loads inside one module
proc module_loads {net prefix} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $prefix* [$inst getName]]
        && ![string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The copy of a signal to hang a new load on
# Repair and the clock trees have buffered many nets. Of a net and the
# nets behind its buffers, the one with the most loads in the new cell's
# own module is taken, so that a new flip-flop joins a clock leaf of its
# module's registers and not the root, and a new gate joins the nearest
# branch of a buffered signal. Delay cells are not followed.
proc nearest_copy {net cell} {
  global copies
  if {![regexp {^([^/]+/)} $cell -> prefix]} {
    return $net
  }
  set key [list [$net getName] $prefix]
  if {[dict exists $copies $key]} {
    return [dict get $copies $key]
  }
  set best $net
  set best_count [module_loads $net $prefix]
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      lappend queue $output
      set count [module_loads $output $prefix]
      if {$count > $best_count} {
        set best $output
        set best_count $count
      }
    }
  }
  dict set copies $key $best
  return $best
}
set copies {}

# A clock pin of a new register waits for the cell's place, and then joins
# the nearest clock leaf.
proc hang {iterm reference} {
  global clock_pins
  set net [start_net $reference]
  if {[lindex $reference 0] ne "new" && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend clock_pins [list $iterm $net]
    return
  }
  if {[lindex $reference 0] ne "new"} {
    set net [nearest_copy $net [[$iterm getInst] getName]]
  }
  $iterm connect $net
}
set clock_pins {}

# Create the new nets, then the new cells on them
set new_cells {}
set rewired {}
set cell NULL
foreach edit $edits {
  set fields [split $edit "\t"]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "eco: new net [lindex $fields 1] is taken in the database"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name for $name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco: new cell $name is taken in the database"
      }
      set cell [odb::dbInst_create $block $master $name]
      lappend new_cells $cell
    }
    pin {
      set iterm [$cell findITerm [lindex $fields 1]]
      if {$iterm eq "NULL"} {
        error "eco: [$cell getName] ([[$cell getMaster] getName]) has no pin [lindex $fields 1]"
      }
      hang $iterm [lrange $fields 2 end]
    }
    connect {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL" || [$inst findITerm [lindex $fields 2]] eq "NULL"} {
        error "eco: register pin [lindex $fields 1]/[lindex $fields 2] is not in the database"
      }
      set iterm [$inst findITerm [lindex $fields 2]]
      if {[$iterm getNet] ne "NULL"} {
        lappend rewired [[$iterm getNet] getName]
        $iterm disconnect
      }
      hang $iterm [lrange $fields 3 end]
    }
    disconnect {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL" || [$inst findITerm [lindex $fields 2]] eq "NULL"} {
        error "eco: register pin [lindex $fields 1]/[lindex $fields 2] is not in the database"
      }
      set iterm [$inst findITerm [lindex $fields 2]]
      if {[$iterm getNet] ne "NULL"} {
        lappend rewired [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}
puts "eco: [llength $new_cells] cells created, [llength $rewired] register inputs rewired"

# Sweep the gates that nothing reads any more
# From each net that lost a load, a gate whose outputs are all unread is
# removed, and the nets at its inputs are looked at in turn. Registers,
# clock gates and the tiles stay. Repair buffers that served only the
# removed gates go the same way.
set removed {}
set pending $rewired
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net getBTermCount]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^tdcr_tile$} $master]} continue
  set read 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$pin_net getITerms]] > 1 || [$pin_net getBTermCount]} {
        set read 1
      }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {$read} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  set kind [expr {[regexp {^(BUF|HB)} $master] ? "buffer" : "gate"}]
  lappend removed [list [$driver getName] $master "$kind of a 1.0.1 cone that no 1.1 cone reads"]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![$output getBTermCount]} {
      odb::dbNet_destroy $output
    }
  }
  set pending [concat $pending $inputs]
}

# Place each new cell at the middle of the placed cells it meets
# Nets with many pins (clocks, resets) count only for a cell that meets
# nothing else. Cells that meet only new cells take the mean of their new
# neighbours, and the legaliser finds their sites later.
proc neighbour_mean {inst limit} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced] || [[$neighbour getMaster] getName] eq "tdcr_tile"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set head_group [$block findGroup spine_head]
set unplaced $new_cells
for {set pass 0} {$pass < 12 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set place [neighbour_mean $inst [expr {$pass < 10 ? 20 : 1000000}]]
    if {![llength $place]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    if {[head_cell [$inst getName]] && $head_group ne "NULL"} {
      $head_group addInst $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Hang each new register on the nearest leaf of its clock tree
# The leaves are the nets behind the tree's buffers that clock registers.
# A leaf is taken by the distance from its buffer to the register, and a
# leaf that already clocks 32 registers takes no more, so that the new
# registers do not all load the one leaf that clocks most of the decoder.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

set leaves_of {}
set clock_joins {}
foreach entry $clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [clock_leaves $root]
  }
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance ""
  foreach leaf [dict get $leaves_of [$root getName]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || [llength [$leaf getITerms]] > 32} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf of [$root getName] has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict incr clock_joins [$best getName]
}
dict for {name count} $clock_joins {
  puts "eco: clock leaf $name gains $count registers, [llength [[$block findNet $name] getITerms]] pins now"
}

# Count the cells and the nets whose pins changed
set changed 0
set added_nets 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr added_nets
  } elseif {[dict get $nets_before $name] ne [net_state $net]} {
    incr changed
  }
}
set gone_nets [expr {[dict size $nets_before] + $added_nets - [llength [signal_nets]]}]
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"
puts "eco: nets whose pins changed: $changed, new nets: $added_nets, nets removed: $gone_nets"
set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts "eco: added $master: $count"
}

# List every removed start cell with its reason
set stream [open $::env(ECO_REMOVED) w]
foreach entry $removed {
  puts $stream [join $entry "\t"]
}
close $stream
puts "eco: [llength $removed] removed start cells listed in $::env(ECO_REMOVED)"
write_stage 2_patch
