# Stripe scan chains

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_chains 8

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set source [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  error "stripe: [[$iterm getInst] getName] has no clock from a port"
}

# Find the flip-flop that drives a pin, through buffers and inverters
proc driving_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set source [$inst findITerm A]
    if {$source eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [$source getNet]
  }
  return NULL
}

# The net behind a port's input buffer, or the port's own net
proc port_inner_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Collect the stripe's flip-flops by clock
set flops [dict create core_clk {} link_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "stripe: [$inst getName] is clocked from port $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Order flip-flops by location, east to west
# The stripe is cut into columns 10 um wide from the east edge. Each
# column is walked south to north or north to south in turn, so that
# neighbours in the order are neighbours on the die.
proc serpentine {flops} {
  global dbu
  set die_east [[[ord::get_db_block] getDieArea] xMax]
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {($die_east - $x) / (10 * $dbu)}] $flop
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Keep each synchroniser stage beside the stage before it
# A synchroniser's first stage may feed only its next stage. Each later
# stage is therefore stitched straight after the stage that drives its D,
# so the first stage's output reaches that flip-flop alone and never ends
# a chain.
proc keep_synchronisers {order} {
  global following
  set follower {}
  foreach inst $order {
    if {![regexp {^(.*sync)/stage} [$inst getName] -> owner]} continue
    set previous [driving_flop [$inst findITerm D]]
    if {$previous ne "NULL" && [string match $owner/stage* [$previous getName]]} {
      dict set follower $previous $inst
      dict set following $inst 1
    }
  }
  set result {}
  foreach inst $order {
    if {[dict exists $following $inst]} continue
    lappend result $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend result $inst
    }
  }
  if {[llength $result] != [llength $order]} {
    error "stripe: the synchroniser stages form no simple chains"
  }
  return $result
}
set following {}

# Stitch QN to SI, from a start net; return the last QN net
# SDFH has only QN, so every stage inverts the shifted data.
proc stitch {chain start order report} {
  set previous $start
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    puts $report "$chain [$inst getName]"
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

set report [open $build/scan_chains.txt w]

# Chains 0 to 7: a share of the core registers, then tiles 0 to 7
# Every chain enters at its east pin and must reach tile 0 at the west
# end. The spine head's registers are cut into eight runs of the
# east-to-west order, one a chain. The spine's registers are then dealt
# out in turn along the same order, so that each chain walks the whole
# spine westward in short steps and ends beside tile 0, instead of
# crossing the stripe in one wire from the head.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set first_tile [lindex [lsort -integer -index 0 $tiles] 0 1]
set head_west [[lindex [[$block findRegion spine_head] getBoundaries] 0] xMin]
set head_order {}
set spine_order {}
foreach inst [keep_synchronisers [serpentine [dict get $flops core_clk]]] {
  if {[lindex [$inst getLocation] 0] >= $head_west} {
    lappend head_order $inst
  } else {
    lappend spine_order $inst
  }
}

# Cut the head's order into equal runs, never between synchroniser stages
set count [llength $head_order]
set bounds {0}
for {set chain 1} {$chain < $tile_chains} {incr chain} {
  set index [expr {$chain * $count / $tile_chains}]
  while {[dict exists $following [lindex $head_order $index]]} {
    incr index
  }
  lappend bounds $index
}
lappend bounds $count
set shares {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  lappend shares [lrange $head_order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
}

# Deal out the spine's registers, a synchroniser's stages together
set chain 0
foreach inst $spine_order {
  if {![dict exists $following $inst]} {
    set chain [expr {($chain + 1) % $tile_chains}]
  }
  lset shares $chain [concat [lindex $shares $chain] [list $inst]]
}

for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set share [lindex $shares $chain]
  set tile_input [$first_tile findITerm scan_in\[$chain\]]
  set start [$tile_input getNet]
  $tile_input disconnect
  set last [stitch $chain $start $share $report]
  $tile_input connect $last
  puts "stripe: chain $chain: [llength $share] core flip-flops, then tiles 0 to 7"
}

# Chain 8: the link registers alone
set link_order [keep_synchronisers [serpentine [dict get $flops link_clk]]]
set last [stitch 8 [port_inner_net scan_in\[8\]] $link_order $report]
close $report

# End chain 8 on scan_out[8], in place of its constant
set output_net [[$block findBTerm scan_out\[8\]] getNet]
set buffer_input NULL
foreach iterm [$output_net getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffer_input [[$iterm getInst] findITerm A]
  }
}
if {$buffer_input ne "NULL"} {
  $buffer_input disconnect
  $buffer_input connect $last
} else {
  [$block findBTerm scan_out\[8\]] disconnect
  [$block findBTerm scan_out\[8\]] connect $last
}
puts "stripe: chain 8: [llength $link_order] link flip-flops"

# Remove the cells that held scan_out[8] low
# A tie cell or buffer whose output nothing reads is removed, and the
# cells that fed it in turn.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getBTermCount] || [llength [$net getITerms]] > 1)} {
        set read 1
      }
    }
    if {$read} continue
    puts "stripe: removed unread [$inst getName] ([[$inst getMaster] getName])"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![$net getBTermCount] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}

# Buffer the scan ports that the stitch left bare
# buffer_ports ran before the chains existed, so a scan input without a
# load then (scan_in[8]) has none, and a chain end may drive its port
# straight from a flip-flop. The new names carry no brackets, because a
# bracketed name that is no bus bit is escaped differently in the netlist
# and the SPEF.
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[[0-9]+\]$} $port -> direction]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    error "stripe: scan port $port reaches no cell after stitching"
  }
  set iterms [$net getITerms]
  set cell [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$cell getMaster] getName]]} continue
  set name [string map {[ _ ] _} $port]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$direction eq "in"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_buffer -net_name ${name}_buffered \
      -location [list [expr {$core_east - 1.5}] $y]
  } else {
    # Put the buffer between the port and its driver's net, which keeps
    # its other loads.
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    if {[$net getName] eq $port} {
      $net rename ${name}_driver
    }
    set port_net [odb::dbNet_create $block $port]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {round(($core_east - 1.5) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  puts "stripe: buffered scan port $port"
  incr buffered
}
puts "stripe: $buffered scan ports buffered after stitching"
write_stage 3_2_scan
