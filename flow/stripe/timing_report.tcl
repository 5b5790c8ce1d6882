# Stripe timing report of one stage and mode

source $::env(STRIPE_FLOW)/setup.tcl
set stage $::env(STRIPE_STAGE)
set mode $::env(STRIPE_MODE)
set sdc $::env(STRIPE_MODE_SDC)

# Time the mode as sign-off does, with its own case analysis
set ::stripe_scan_free 0
set ::clock_tree_built 1
read_db $build/$stage.odb
read_stripe_corners
read_sdc $sdc
source $platform/setRC.tcl
file mkdir $build/reports
set report_file $build/reports/${stage}_$mode.rpt

# Parasitics
# A placed stage takes the estimate with clock wires on M5. A routed stage
# is extracted, and each corner reads the result itself, because a single
# read leaves the fast corner without it.
set routed [expr {[string match 5_* $stage] || [string match 6_* $stage]}]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/${stage}_$mode.spef
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

sta::redirect_file_begin $report_file
puts "Stage $stage, mode $mode ([file tail $sdc]), [expr {$routed ? "extracted" : "estimated"}] parasitics"
puts ""
foreach clock {core_clk link_clk} {
  foreach corner {SS FF} {
    puts [format "Mean register clock arrival, %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
puts ""
puts "Setup at SS:  [corner_slack SS max]"
puts "Setup at FF:  [corner_slack FF max]"
puts "Hold at SS:   [corner_slack SS min]"
puts "Hold at FF:   [corner_slack FF min]"
puts ""
foreach corner {SS FF} {
  puts "Slew, capacitance and fanout at $corner"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner -digits 1
}
report_checks -path_delay max -scenes SS -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Spread of the register clock arrivals, without derates
unset_timing_derate
foreach corner {SS FF} {
  puts "Register clock arrival at $corner, without derates"
  report_clock_skew -scenes $corner -digits 1
}
sta::redirect_file_end

# Print the slack lines
set stream [open $report_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(Setup|Hold|Mean)} $line]} {
    puts "stripe: $mode $line"
  }
}
close $stream
