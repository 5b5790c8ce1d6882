# Budgie-TDCR tile placement report

source [file dirname [info script]]/libraries.tcl
read_db $::env(TILE_BUILD)/3_place.odb
set ::tile_scan_free 1
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
estimate_parasitics -placement

set reports $::env(TILE_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# count the cells by kind
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        SDFH*      { set kind "scan flip-flops" }
        ICG*       { set kind "clock gates" }
        TAPCELL*   { set kind "taps and end caps" }
        BUF* - INV* { set kind "buffers and inverters" }
        default    { set kind "logic" }
    }
    dict incr kinds $kind
}

sta::redirect_file_begin $reports/3_place.rpt
puts "Instances: [llength [$block getInsts]]"
dict for {kind count} $kinds { puts [format "  %-24s %6d" $kind $count] }
report_design_area
puts ""
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
sta::redirect_file_end

# congestion
tee -file $reports/3_place_congestion.rpt [list global_route -verbose -allow_congestion \
    -congestion_report_file $reports/3_place_congestion.drc]

# picture
gui::show "source [file dirname [info script]]/picture.tcl" false
