# Stripe spine placement guides

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_5_pixel_buffers

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the tiles, west to east, and the spine head east of the last one
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set tiles [lmap tile [lsort -integer -index 0 $tiles] {lindex $tile 1}]
set tile_east [[lindex $tiles end] xMax]
set head_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $tile_east} {
    lappend head_rows [$box xMin]
  }
}
if {![llength $head_rows]} {
  error "stripe: no rows east of the tiles for the spine head"
}
set head_west [tcl::mathfunc::min {*}$head_rows]

# Fence the head logic into the spine head
# Left alone, the placer spreads the packer and the decoder under the last
# tiles, away from the FIFOs and the link pins, and stretches each pair
# merge's output stage between the last relay stations and the packer. The
# pair merges, the packer, the FIFOs, the decoder, the frame tracker, the
# time base and the buffers of the east pins go into an exclusive region
# over the whole height east of the tiles.
set head [odb::dbRegion_create $block spine_head]
$head setRegionType EXCLUSIVE
odb::dbBox_create $head $head_west [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $head spine_head]
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(output_fifo|config_fifo|decoder|packer|tracker|timebase)/} $name]
      || [regexp {^g_pair\\\[[0-9]+\\\]\.u_merge/} $name]} {
    dict set members [$inst getName] $inst
  }
}
# A port buffer is the single cell on its port's net. Clock nets and
# unbuffered ports reach many cells or none and are left out.
foreach bterm [$block getBTerms] {
  if {[string match px_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] ne "tdcr_tile"} {
    dict set members [$inst getName] $inst
  }
}
if {![dict size $members]} {
  error "stripe: no head logic found for the spine head"
}
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "stripe: %d head cells fenced east of x = %.3f um" [dict size $members] \
  [expr {$head_west / double([$block getDbUnitsPerMicron])}]]

# Pack each relay station under its column
# Station s of tile k belongs under tile k + 2 s (at most tile 7), whose
# reset it takes, so the stations of a tile step towards the head two
# tiles at a time. Left alone, the global placer stretches a station over
# up to 440 um, and its skid control, which starts at its own output
# register, then crosses that distance. Each station is packed into a
# block in the lowest spine rows under its tile, blocks side by side, and
# held there while the rest is placed around them. The placement stage
# frees them again for repair and legalisation.
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^g_relay\\\[([0-9]+)\\\]\.g_station\\\[([0-9]+)\\\]\.u_station/} [$inst getName] -> tile station]} {
    set column [expr {min($tile + 2 * $station, [llength $tiles] - 1)}]
    dict lappend stations $column [list $tile $station] $inst
  }
}
if {![dict size $stations]} {
  error "stripe: no relay stations found"
}

# Collect the spine rows and the taps in them
set tile_bottom [[lindex $tiles 0] yMin]
set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_bottom && [$box xMin] == [$core xMin]} {
    dict set row_at [$box yMin] $row
  }
}
set spine_rows [lsort -integer [dict keys $row_at]]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]
set block_width [expr {16 * $dbu}]
set block_rows 12
set held [odb::dbGroup_create $block relay_stations]
foreach column [lsort -integer [dict keys $stations]] {
  set box [lindex $tiles $column]
  set members [dict get $stations $column]
  set keys [lsort -unique [lmap {key inst} $members {set key}]]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [expr {$centre - [llength $keys] * $block_width / 2}]
  foreach key $keys {
    set x0 [expr {[$core xMin] + (($west - [$core xMin]) / $site_width) * $site_width}]
    set row 0
    set x $x0
    foreach {owner inst} $members {
      if {$owner ne $key} continue
      set width [[$inst getMaster] getWidth]
      while {1} {
        set y [lindex $spine_rows $row]
        set clash 0
        foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            set x [expr {[$core xMin] + (($high - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            set clash 1
          }
        }
        if {$x + $width > $x0 + $block_width} {
          incr row
          set x $x0
          if {$row >= $block_rows} {
            error "stripe: relay station $key does not fit its block under tile $column"
          }
          continue
        }
        if {!$clash} break
      }
      $inst setOrient [[dict get $row_at $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $held addInst $inst
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
    }
    set west [expr {$west + $block_width}]
  }
  puts "stripe: packed [llength $keys] relay stations under tile $column"
}

write_stage 2_6_spine
