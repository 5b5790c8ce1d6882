# Tile views for the stripe

set tile_odb $::env(TILE_ODB)
set views_dir $::env(VIEWS_DIR)
set view $::env(TILE_VIEW)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $tile_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cell [$block getName]
file mkdir $views_dir

proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc rect_line {llx lly urx ury} {
  return "        RECT [microns $llx] [microns $lly] [microns $urx] [microns $ury] ;"
}

# Liberty, one corner per session
if {$view ne "lef"} {
  # Read every threshold flavour of the corner, so whatever the tile
  # mapped to is found.
  foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $view]
    }
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # The view SDC sets no driving cell, because write_timing_model would
  # count it into every arc.
  read_sdc $::env(TILE_VIEW_SDC)
  set_clock_latency -source 0 [all_clocks]

  # Time the tile through its own clock tree, so that every arc counts
  # from the clock pin. The model adds nothing for the tree at the top,
  # whose timer reads the clock_tree_path values only for its own tree.
  set_propagated_clock [all_clocks]

  # Extract a routed tile, estimate a placed one
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # extract_parasitics keeps its result in the database, where the timer
    # does not look: without the SPEF read back, every net is timed by its
    # pin capacitance alone, and the views gave the tile's clock tree about
    # 60 ps less insertion at SS than the extracted tile has.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $views_dir/${cell}_$view.spef
    write_spef $spef
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "tile-views: no annotation summary"
    }
    # Only drivers of unloaded nets may stay without parasitics
    set limit [expr {[llength [$block getInsts]] / 100}]
    if {$unannotated > $limit} {
      error "tile-views: $unannotated drivers without parasitics after reading $spef, more than $limit"
    }
    puts "tile-views: $view parasitics read from $spef, $unannotated drivers without parasitics"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Name each view by its corner's role, as the sign-off configuration does
  set role [dict get {SS slow TT typical FF fast} $view]
  set lib_file $views_dir/${cell}_$role.lib
  write_timing_model -library_name ${cell}_$role -cell_name $cell $lib_file

  # Drop the supply pins, which the model lists as plain inputs
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pattern [string map [list NAME $name] {\n\s*pin\("NAME"\) \{[^\}]*\}}]
    if {![regsub $pattern $text "" text]} {
      error "tile-views: supply pin $name not found in $lib_file"
    }
  }
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
  puts "tile-views: wrote $lib_file"
  exit
}

# Collect the reserved M6 bands
# The tile keeps its router off the stripe's M6 tracks with routing
# obstructions, so those obstructions are the openings of the abstract.
set m6 [$tech findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  lappend reserved [list [$box yMin] [$box yMax]]
}
if {![llength $reserved]} {
  error "tile-views: no M6 routing obstruction in $tile_odb, so the reserved stripe tracks are unknown"
}

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "tile-views: the tile's die does not start at the origin"
}

set lef [open $views_dir/$cell.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $cell 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"

# Write signal and supply pins
set pin_boxes {}
set strap_bands {}
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set type [$bterm getSigType]
  set direction [$bterm getIoType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} {
    error "tile-views: pin $name has no shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $type ;"
  if {$type in {POWER GROUND}} {
    puts $lef "    SHAPE ABUTMENT ;"
  }
  puts $lef "    PORT"
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    puts $lef "      LAYER $layer ;"
    puts $lef [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$type in {POWER GROUND}} {
      if {$layer ne "M6"} {
        error "tile-views: supply pin $name has a shape on $layer; the stripe lands only on M6"
      }
      lappend strap_bands [list [$box yMin] [$box yMax]]
    } else {
      dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstruct the routing layers
# Signal pins sit on the north and south edges. On their layers the
# obstruction stops short of the edge strip and fills the strip between
# pins, so each pin is reached from outside the tile only. The gap around
# a pin is the spacing to wide metal, because the router takes the
# obstruction as wide metal and finds no access to a pin closer to it.
puts $lef "  OBS"
foreach name {M1 M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  if {![dict exists $pin_boxes $name]} {
    puts $lef "    LAYER $name ;"
    puts $lef [rect_line 0 0 $width $height]
    continue
  }
  set spacing [$layer getSpacing $width $height]
  set depth 0
  foreach box [dict get $pin_boxes $name] {
    lassign $box llx lly urx ury
    if {$lly > 0 && $ury < $height} {
      error "tile-views: pin on $name at [microns $llx] [microns $lly] is not on the north or south edge"
    }
    set depth [expr {max($depth, min($ury, $height) - max($lly, 0))}]
  }
  set depth [expr {$depth + $spacing}]
  puts $lef "    LAYER $name ;"
  puts $lef [rect_line 0 $depth $width [expr {$height - $depth}]]
  foreach edge {south north} {
    set low [expr {$edge eq "south" ? 0 : $height - $depth}]
    set high [expr {$low + $depth}]
    set x 0
    foreach box [lsort -integer -index 0 [dict get $pin_boxes $name]] {
      lassign $box llx lly urx ury
      if {($edge eq "south") != ($lly <= 0)} continue
      if {$llx - $spacing > $x} {
        puts $lef [rect_line $x $low [expr {$llx - $spacing}] $high]
      }
      set x [expr {$urx + $spacing}]
    }
    if {$x < $width} {
      puts $lef [rect_line $x $low $width $high]
    }
  }
}

# Leave the reserved bands and the supply straps open on M6
set open [lsort -integer -index 0 [concat $reserved $strap_bands]]
puts $lef "    LAYER M6 ;"
set y 0
foreach band $open {
  lassign $band low high
  if {$low > $y} {
    puts $lef [rect_line 0 $y $width $low]
  }
  set y [expr {max($y, $high)}]
}
if {$y < $height} {
  puts $lef [rect_line 0 $y $width $height]
}
foreach name {V1 V2 V3 V4 V5} {
  puts $lef "    LAYER $name ;"
  puts $lef [rect_line 0 0 $width $height]
}
puts $lef "  END"
puts $lef "END $cell"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Report the share of M6 left to the stripe
set open_height 0
foreach band $reserved {
  lassign $band low high
  incr open_height [expr {$high - $low}]
}
puts [format "tile-views: wrote %s/%s.lef, %.1f x %.1f um, %d reserved M6 bands (%.1f%% of the height)" \
  $views_dir $cell [microns $width] [microns $height] [llength $reserved] \
  [expr {100.0 * $open_height / $height}]]
