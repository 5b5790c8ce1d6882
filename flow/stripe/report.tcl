# Stripe placement report

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 3_place
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report_file $build/reports/3_place.rpt
set report [open $report_file w]

proc note {text} {
  global report
  puts $report $text
  puts "stripe: $text"
}

proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Count cells and area
set counts [dict create logic 0 taps 0 tiles 0 pixel_buffers 0]
set areas [dict create logic 0.0 taps 0.0 tiles 0.0 pixel_buffers 0.0]
set band_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tdcr_tile"} {
    set kind tiles
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind pixel_buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area [$inst getBBox]]}]
}
set die_area [area [$block getDieArea]]
set core_area [area [$block getCoreArea]]
set used [expr {[dict get $areas logic] + [dict get $areas pixel_buffers] + [dict get $areas taps] + [dict get $areas tiles]}]
note [format "die %.3f x %.3f um, %.0f um2; core %.0f um2" \
  [expr {([[$block getDieArea] xMax] - [[$block getDieArea] xMin]) / double($dbu)}] [expr {([[$block getDieArea] yMax] - [[$block getDieArea] yMin]) / double($dbu)}] $die_area $core_area]
dict for {kind count} $counts {
  note [format "%-14s %6d cells %9.1f um2" $kind $count [dict get $areas $kind]]
}
note [format "utilisation %.1f%% (cells, taps and tiles over the core)" [expr {100.0 * $used / $core_area}]]

# Find the worst and total negative slack of each clock and of the
# bounded crossings
proc slack_summary {corner side} {
  set ends [find_timing_paths -corner $corner -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set summary {}
  foreach end $ends {
    if {[$end is_path_delay]} {
      set group crossings
    } elseif {[$end is_gated_clock]} {
      set group clock_gates
    } else {
      set group [get_name [$end target_clk]]
    }

    # Keep the unstitched scan inputs apart, which run straight to tile 0
    set start [get_full_name [lindex [[$end path] pins] end]]
    if {[string match scan_in* $start]} {
      set group "$group/scan_in"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $summary $group]} {
      dict set summary $group [list 0 1e30 0.0 0]
    }
    lassign [dict get $summary $group] endpoints worst total failing
    incr endpoints
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set summary $group [list $endpoints $worst $total $failing]
  }
  return $summary
}

foreach {corner side} {SS max FF min} {
  dict for {group figures} [slack_summary $corner $side] {
    lassign $figures endpoints worst total failing
    note [format "%s %s %-12s WNS %8.1f ps  TNS %10.1f ps  %d of %d endpoints failing" \
      $corner [dict get {max setup min hold} $side] $group $worst $total $failing $endpoints]
  }
}

# Write the worst paths of each group
close $report
foreach group {core_clk link_clk {path delay}} {
  report_checks -path_group $group -corner SS -group_path_count 3 -digits 1 \
    -fields {fanout cap slew} -format full_clock_expanded >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Route globally to judge congestion
# The database is not written, so the placement stays as it was.
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/3_place_congestion.rpt

# Picture of the placed stripe
gui::show "source $::env(STRIPE_FLOW)/picture.tcl" false
