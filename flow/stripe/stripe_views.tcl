# Stripe views for chip integration

source $::env(STRIPE_FLOW)/setup.tcl
set view $::env(STRIPE_VIEW)
set views_dir $::env(STRIPE_VIEWS_DIR)
file mkdir $views_dir

# Netlist with the physical cells, for LVS at chip level
# Taps and fill are kept and the supply pins written, so the netlist
# matches the GDS cell for cell. The kit has no end cap cells.
if {$view eq "lvs"} {
  read_db $::env(STRIPE_VIEW_ODB)
  set block [ord::get_db_block]
  set cell [$block getName]
  set physical [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ENDCAP}} {
      dict incr physical [$master getName]
    }
  }
  set netlist $views_dir/${cell}_lvs.v
  write_verilog -include_pwr_gnd $netlist
  puts "stripe-views: wrote $netlist, physical cells: $physical"
  exit
}

# Liberty, one corner per session
# Only the corner's own libraries are loaded, because a model written
# with several corners loaded takes the slow clock-to-output and hides
# hold misses at the next level.
if {$view in {SS TT FF}} {
  set role [dict get {SS slow TT typical FF fast} $view]
  foreach flavour $threshold_flavours {
    foreach lib [kit_libraries $flavour $view] {
      read_liberty $lib
    }
  }
  read_liberty $views/tdcr_tile_$role.lib
  read_stripe_views
  read_verilog $::env(STRIPE_VIEW_NETLIST)
  link_design tdcr_stripe
  set block [ord::get_db_block]

  # The view SDC sets no driving cell, because write_timing_model would
  # count it into every arc.
  read_sdc $::env(STRIPE_VIEW_SDC)
  set_clock_latency -source 0 [all_clocks]

  # Time the stripe through its own clock trees, so that every arc counts
  # from the clock port
  set_propagated_clock [all_clocks]

  # Read the extracted routes
  set spef $::env(STRIPE_VIEW_SPEF)
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "stripe-views: no annotation summary after reading $spef"
  }
  # Only drivers of unloaded nets may stay without parasitics
  set limit [expr {[llength [$block getInsts]] / 100}]
  if {$unannotated > $limit} {
    error "stripe-views: $unannotated drivers without parasitics after reading $spef, more than $limit"
  }
  puts "stripe-views: $view parasitics read from $spef, $unannotated drivers without parasitics"

  set lib_file $views_dir/tdcr_stripe_$role.lib
  write_timing_model -library_name tdcr_stripe_$role -cell_name tdcr_stripe $lib_file
  puts "stripe-views: wrote $lib_file"
  exit
}

if {$view ne "lef"} {
  error "stripe-views: unknown view $view"
}

# Abstract
read_db $::env(STRIPE_VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "stripe-views: the stripe's die does not start at the origin"
}

proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# Put the supply pins on the bump landings
# The grid's own supply pins are stubs where its M7, M8 and M9 straps
# meet the die edge. The package reaches the stripe only through the
# bumps, so each rail's pins are replaced, in this session only, by the
# 16 um M9 landings of its bumps, each one pin of six strips. A bump stands
# at (25 + 50 i, 25 + 50 j) um and is VDD where i + j is even.
set bump_origin 25.0
set bump_pitch 50.0
set landing 16.0
set m9 [$tech findLayer M9]
set strips [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDY] != round($landing * $dbu)} continue
      dict lappend strips $rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach rail {VDD VSS} {
  foreach bpin [[$block findBTerm $rail] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set landings [dict create VDD 0 VSS 0]
set half [expr {round($landing / 2 * $dbu)}]
for {set i 0} {($bump_origin + $i * $bump_pitch + $landing / 2) * $dbu <= $width} {incr i} {
  for {set j 0} {($bump_origin + $j * $bump_pitch + $landing / 2) * $dbu <= $height} {incr j} {
    set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($bump_origin + $i * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_origin + $j * $bump_pitch) * $dbu)}]
    set bpin [odb::dbBPin_create [$block findBTerm $rail]]
    set found 0
    foreach strip [dict get $strips $rail] {
      lassign $strip llx lly urx ury
      if {$llx < $x - $half || $urx > $x + $half || $lly != $y - $half || $ury != $y + $half} continue
      odb::dbBox_create $bpin $m9 $llx $lly $urx $ury
      incr found
    }
    $bpin setPlacementStatus FIRM
    if {$found == 0} {
      error "stripe-views: the $rail bump at [microns $x] [microns $y] has no landing strips of its rail"
    }
    dict incr landings $rail
  }
}
puts "stripe-views: supply pins on the landings of [dict get $landings VDD] VDD and [dict get $landings VSS] VSS bumps"

# Write the abstract
# Each layer that the stripe occupies is obstructed over the whole die,
# pins and landings included, which LEF allows. OpenROAD's router reaches
# the edge pins under that cover.
set lef_file $views_dir/tdcr_stripe.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
puts [format "stripe-views: wrote %s, %s x %s um, %d signal pins" \
  $lef_file [microns $width] [microns $height] $signal_pins]
