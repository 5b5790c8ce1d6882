# Stripe session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(STRIPE_BUILD)
set views $::env(TILE_VIEWS)
set sdc_func $::env(STRIPE_SDC)

# Leave scan_en and test_mode free in the flow, so that the shift paths
# are timed at the functional clock too and get hold repair
set ::stripe_scan_free 1

set threshold_flavours {L R}

set_thread_count $::env(STRIPE_CORES)

# Read the kit's and the tile's abstracts
proc read_stripe_views {} {
  global platform views threshold_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $views/tdcr_tile.lef
}

# Name the kit's libraries of one corner
# These are the releases that the platform itself reads.
proc kit_libraries {flavour corner} {
  global platform
  set libraries {}
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
  }
  return $libraries
}

# Read the slow and fast corners, the tile by its own views
proc read_stripe_corners {} {
  global platform views threshold_flavours
  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavour $threshold_flavours {
      foreach lib [kit_libraries $flavour $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $views/tdcr_tile_[dict get {SS slow FF fast} $corner].lib
  }
}

# Open and save a stage's database
proc read_stage {name} {
  global build sdc_func platform
  read_db $build/$name.odb
  read_stripe_corners
  read_sdc $sdc_func
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  # The platform gives M8 and M9 no resistance, which stops any drop
  # analysis on the straps there (PSM-0021). These are the extraction
  # rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Worst and total negative slack of one corner and side, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [format "WNS %8.1f ps  TNS %10.1f ps" $worst $total]
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  puts "stripe: wrote $build/$name.odb"
}

# Adopt new cells into the fence they were put in
# Repair and clock buffers join no group, and the legaliser would push
# those inside the spine head out of it.
proc adopt_fenced {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Move cells that repair put over the tiles down into the spine
# A buffer on a long wire lands where the wire crosses a tile, and the
# legaliser would take it to the nearest rows, which may be the pixel
# band. Such cells go straight down to the spine's top row instead.
proc lower_into_spine {} {
  set block [ord::get_db_block]
  set tile_bottom ""
  set head_west [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdcr_tile"} {
      set box [$inst getBBox]
      set tile_bottom [expr {$tile_bottom eq "" ? [$box yMin] : min($tile_bottom, [$box yMin])}]
    }
  }
  foreach region [$block getRegions] {
    set head_west [expr {min($head_west, [[lindex [$region getBoundaries] 0] xMin])}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$y < $tile_bottom || $x >= $head_west} continue
    $inst setLocation $x [expr {$tile_bottom - 2 * $row_height}]
    incr moved
  }
  puts "stripe: moved $moved cells from over the tiles into the spine"
}
