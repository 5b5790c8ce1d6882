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

set index 0
set moved 0
foreach target $targets {
  lassign $target x inst
  set y [lindex $buffer_rows [expr {$index % [llength $buffer_rows]}]]
  set width [[$inst getMaster] getWidth]
  set left [expr {$core_x + round(double($x - $width / 2 - $core_x) / $site_width) * $site_width}]
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
      lassign $span low high
      if {$left < $high && $left + $width > $low} {
        set left [expr {$core_x + int(ceil(double($high - $core_x) / $site_width)) * $site_width}]
        set blocked 1
        incr moved
      }
    }
  }
  dict lappend occupied $y [list $left [expr {$left + $width}]]
  $inst setOrient [[dict get $row_at $y] getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "stripe: placed $index pixel buffers in the band, $moved of them shifted past a tap"

# Keep the placer's other cells out of the band
# A soft blockage holds the global placer off, and leaves the buffers
# already placed in it legal.
set die [$block getDieArea]
set blockage [odb::dbBlockage_create $block [$die xMin] $tile_top [$die xMax] [$die yMax]]
$blockage setSoft
write_stage 2_5_pixel_buffers
