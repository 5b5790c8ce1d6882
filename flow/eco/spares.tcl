# Spare gates in the spine head and along the spine

source $::env(ECO_FLOW)/setup.tcl
read_stage 3_scan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the logic cells of the spine by kind
# Buffers, delay cells, ties, registers and clock gates are left out, so
# the spares are the gates and inverters that a logic fix reaches for.
set tile_bottom ""
set tile_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    set box [$inst getBBox]
    set tile_bottom [expr {$tile_bottom eq "" ? [$box yMin] : min($tile_bottom, [$box yMin])}]
    lappend tile_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set tile_centres [lsort -integer $tile_centres]
set gates {}
set inverters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [lindex [$inst getLocation] 1] >= $tile_bottom} continue
  if {[regexp {^(BUF|HB|TIE|DFF|SDF|ICG|DHL|DLL|ASYNC|FILL|TAP)} $name]} continue
  if {[string match INV* $name]} {
    dict incr inverters $name
  } else {
    dict incr gates $name
  }
}
set gate_kinds [lrange [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $gates] {set name}] 0 5]
set inverter_kind [lindex [lsort -stride 2 -index 1 -integer -decreasing $inverters] 0]
set tie_kind TIELOx1_ASAP7_75t_R
puts "eco: spare kinds, the spine's most used: $gate_kinds and $inverter_kind, tied by $tie_kind"

# Spare groups: two in the spine head, one under each of tiles 2 and 5
# The head's first group goes beside the decoder's cells. Each group is
# six gates, two inverters and the tie cell that holds their inputs low.
set head [lindex [[$block findRegion spine_head] getBoundaries] 0]
set decoder_x 0
set decoder_y 0
set decoder_cells 0
foreach inst [$block getInsts] {
  if {[string match u_decoder/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr decoder_x $x
    incr decoder_y $y
    incr decoder_cells
  }
}
set places [list head0 [expr {$decoder_x / $decoder_cells}] [expr {$decoder_y / $decoder_cells}] \
                 head1 [expr {([$head xMin] + [$head xMax]) / 2}] [expr {([$head yMin] + [$head yMax]) / 2}]]
set spine_y [expr {$tile_bottom / 2}]
foreach tile {2 5} {
  lappend places spine$tile [lindex $tile_centres $tile] $spine_y
}

set head_group [$block findGroup spine_head]
set spares 0
foreach {place x y} $places {
  set tie [odb::dbInst_create $block [$db findMaster $tie_kind] spare_${place}_tie]
  set low [odb::dbNet_create $block spare_${place}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach kind [concat $gate_kinds [list $inverter_kind $inverter_kind]] {
    set spare [odb::dbInst_create $block [$db findMaster $kind] spare_${place}_$index]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $spare
    incr index
    incr spares
  }

  # Line the group up from its place, with room for pin access
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step 0
  foreach inst $members {
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set step [expr {$step + [[$inst getMaster] getWidth] + 4 * $site_width}]
    if {[string match head* $place]} {
      $head_group addInst $inst
    }
  }
  $low setDoNotTouch 1
  puts [format "eco: spares %s: %d gates and inverters and a tie cell at (%.2f, %.2f) um" \
    $place [expr {[llength $members] - 1}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: $spares spare gates and inverters in [expr {[llength $places] / 3}] groups, no spare flip-flops"
write_stage 4_spares
