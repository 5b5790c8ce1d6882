# Budgie-TDCR tile timing report

source [file dirname [info script]]/corners.tcl
set stage $::env(TILE_STAGE)
set mode $::env(TILE_MODE)
read_db $::env(TILE_BUILD)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set reports $::env(TILE_BUILD)/reports
file mkdir $reports

# parasitics
# The placed stages use the flow's estimate, with clock wires on M5. The
# routed stage is extracted, and each corner reads the parasitics itself,
# because a single read leaves the fast corner without them.
if {$stage in {5_route 6_final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $::env(TILE_BUILD)/${stage}_$mode.spef
    write_spef $spef
    foreach corner {ss ff} { read_spef -corner $corner $spef }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The worst slack and total negative slack of one corner in ps.
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    return [format "WNS %8.1f ps  TNS %10.1f ps" $worst $total]
}

sta::redirect_file_begin $reports/${stage}_$mode.rpt
puts "Stage $stage, mode $mode ([file tail $::env(TILE_SDC)]), [expr {$stage in {5_route 6_final} ? "extracted" : "estimated"}] parasitics"
puts ""

# insertion delay at the flip-flops
# The mean is taken midway between early and late arrival, as the port
# budgets take it.
foreach corner {ss ff} {
    puts "Insertion delay at $corner: mean [format %.1f [mean_clock_arrival core_clk $corner]] ps"
}
puts ""

# slack by corner
puts "Setup at ss:  [corner_slack ss max]"
puts "Setup at ff:  [corner_slack ff max]"
puts "Hold at ss:   [corner_slack ss min]"
puts "Hold at ff:   [corner_slack ff min]"
puts ""
foreach corner {ss ff} {
    puts "Worst slew and capacitance at $corner"
    report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -digits 1
}

# worst paths
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1

# spread of the clock arrivals
# The derates are taken off last, so that the skew is that of the tree alone.
unset_timing_derate
foreach corner {ss ff} {
    puts "Clock arrival at the flip-flops at $corner, without derates"
    report_clock_latency -scenes $corner -digits 1
}
sta::redirect_file_end
