# Stripe session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(STRIPE_BUILD)
set views $::env(TILE_VIEWS)
set sdc_func $::env(STRIPE_SDC)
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
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  puts "stripe: wrote $build/$name.odb"
}
