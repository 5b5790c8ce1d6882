# Stripe port buffers and the pixel band

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Find the band's full-width rows above the tiles
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set core_x [[$block getCoreArea] xMin]
set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $tile_top && [$box xMin] == $core_x} {
    dict set row_at [$box yMin] $row
  }
}
set band_rows [lsort -integer [dict keys $row_at]]
if {[llength $band_rows] < 6} {
  error "stripe: the pixel band has [llength $band_rows] rows, too few for its buffers"
}

# Spread the buffers over four rows next to the tiles
# Neighbouring pixel pins stand closer than a buffer is wide, so the
# buffers of four neighbours go to four rows. Each buffer sits under its
# own north pin.
set buffer_rows [lrange $band_rows 0 3]
set targets {}
foreach bterm [$block getBTerms] {
  if {![string match px_* [$bterm getName]]} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    error "stripe: pixel port [$bterm getName] does not drive a single port buffer"
  }
  set box [$bterm getBBox]
  lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $loads 0]]
}
set targets [lsort -integer -index 0 $targets]

# Keep each buffer clear of the taps in its row
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a cell on a row, centred on x where the row is free, else at the
# first free site to the right; return 1 if it had to move.
set moved 0
proc place_in_row {inst x y} {
  global core_x site_width occupied row_at
  set width [[$inst getMaster] getWidth]
  set left [expr {$core_x + round(double($x - $width / 2 - $core_x) / $site_width) * $site_width}]
  set shifted 0
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
      lassign $span low high
      if {$left < $high && $left + $width > $low} {
        set left [expr {$core_x + int(ceil(double($high - $core_x) / $site_width)) * $site_width}]
        set blocked 1
        set shifted 1
      }
    }
  }
  dict lappend occupied $y [list $left [expr {$left + $width}]]
  $inst setOrient [[dict get $row_at $y] getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  return $shifted
}

set index 0
foreach target $targets {
  lassign $target x inst
  set y [lindex $buffer_rows [expr {$index % [llength $buffer_rows]}]]
  incr moved [place_in_row $inst $x $y]
  incr index
}
puts "stripe: placed $index pixel buffers in the band, $moved of them shifted past a tap"

# Delay the pixel inputs
# A pixel input's budget allows 50 ps of hold against the mean clock
# arrival, and reaches its pixel port register through this buffer and
# the tile's own input buffer alone. Flat timing of the stripe and its
# tiles derates the whole clock path, about 870 ps at SS and 560 at FF,
# by 5% early at the budget's reference register and late at the
# capturing one, with no common path between the two. It read the hold
# of the pixel inputs at -34.8 ps at SS and -21.3 ps at FF on the run
# that placed a single buffer, and the stripe's own timing cannot see
# that miss, because the tile's view holds its clock tree, about 275 ps
# at SS, at nominal delay. Three more BUFx2 covered the FF miss with some
# 15 ps to spare. One hold buffer HB4xp67 gives the same delay at the
# band's light loads (34 to 41 ps at FF, 67 to 83 ps at SS) in a third of
# the cells and less than half their area. It goes on the band's next
# rows, one per pin under its pin, and is kept from the resizer, which
# would take it for a slow buffer on a path with setup slack to spare.
set chain_cell HB4xp67_ASAP7_75t_R
set chain_stages 1
set chain_rows [lrange $band_rows [llength $buffer_rows] end]
if {[llength $chain_rows] < 2 * $chain_stages} {
  error "stripe: the pixel band has [llength $chain_rows] rows above its port buffers, too few for the delay chains"
}
set chain_rows [lrange $chain_rows 0 [expr {2 * $chain_stages + 1}]]
set index 0
set chained 0
set chain_buffers {}
foreach target $targets {
  lassign $target x inst
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "tdcr_tile"} {
    error "stripe: pixel buffer [$inst getName] does not drive a single tile pin"
  }
  set load [lindex $loads 0]
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  for {set stage 1} {$stage <= $chain_stages} {incr stage} {
    set name px_delay${stage}_${index}_
    set slot [expr {$index * $chain_stages + $stage - 1}]
    set y [lindex $chain_rows [expr {$slot % [llength $chain_rows]}]]
    set made [insert_buffer -buffer_cell $chain_cell -net [[$load getNet] getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}net]
    # insert_buffer appends a number to the name that it is given
    set buffer [sta::sta_to_db_inst $made]
    lappend chain_buffers $buffer
    incr moved [place_in_row $buffer $x $y]
    incr chained
  }
  incr index
}

# Connect the chain buffers' supply pins, then keep them from the resizer
# global_connect leaves a do-not-touch cell as it is, so a buffer marked
# before it has no supply net, and the IR check cannot count its current
# (seen on the final stripe of run 025).
global_connect
foreach buffer $chain_buffers {
  $buffer setDoNotTouch 1
}
puts "stripe: chained $chained delay buffers behind $index pixel buffers on [llength $chain_rows] rows, $moved cells shifted in all"

# Keep the placer's other cells out of the band
# A soft blockage holds the global placer off, and leaves the buffers
# already placed in it legal. It ends at the last tile, because the placer
# counts a blockage over the spine head's fence as fixed cells, which made
# the fence read 107% full.
set die [$block getDieArea]
set tile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}]
  }
}
set blockage [odb::dbBlockage_create $block [$die xMin] $tile_top $tile_east [$die yMax]]
$blockage setSoft
write_stage 2_5_pixel_buffers
