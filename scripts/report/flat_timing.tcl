# Flat timing of the stripe and its tiles
# Arguments: MODE CORNER SDC STRIPE_NETLIST TILE_NETLIST STRIPE_SPEF TILE_SPEF LIBERTY_DIR
# One session times one mode at one corner. LIBERTY_DIR holds the kit's
# sequential libraries as flat_timing.sh patches them for the clock gates.

lassign $::env(REPORT_ARGS) mode corner sdc stripe_netlist tile_netlist stripe_spef tile_spef liberty_dir
set tag "flat: $mode $corner:"
set start [clock seconds]
foreach path [list $sdc $stripe_netlist $tile_netlist $stripe_spef $tile_spef $liberty_dir] {
    if {$path eq "" || ![file exists $path]} {
        puts "$tag FAIL: missing input '$path'"
        exit 1
    }
}

# Print a step with the session's time so far.
proc progress {text} {
    puts "$::tag $text ([expr {[clock seconds] - $::start}] s)"
}

# read the kit's libraries of the corner
progress "reading libraries, netlists and parasitics"
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}

# link the stripe over the tile's netlist
read_verilog $tile_netlist
read_verilog $stripe_netlist
link_design tdcr_stripe
set tiles [get_cells -filter "ref_name == tdcr_tile" *]
if {[llength $tiles] != 8} {
    puts "$tag FAIL: [llength $tiles] instances of tdcr_tile, not 8"
    exit 1
}

# annotate the stripe and every tile copy
read_spef $stripe_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# check the annotation
# A SPEF whose names miss the netlist leaves a whole level unannotated,
# while drivers of unloaded nets stay unannotated in any case.
with_output_to_variable annotation { report_parasitic_annotation }
puts -nonewline $annotation
set cells [llength [get_cells -hierarchical *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "$tag FAIL: no annotation summary"
    exit 1
}
if {$unannotated > 0.05 * $cells} {
    puts "$tag FAIL: $unannotated unannotated drivers among $cells cells"
    exit 1
}
progress "$unannotated unannotated drivers among $cells cells"

# constrain the mode with the tree as built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
progress "constrained by [file tail $sdc]"

# judge the mode and corner
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

# report paths across the tile boundary
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach {side pins} [list "into the tiles" $inputs "out of the tiles" $outputs] {
    foreach {check delay} {setup max hold min} {
        progress "worst $check paths $side"
        report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 \
            -format end
        report_checks -path_delay $delay -through $pins -fields {slew cap fanout} -digits 1
    }
}

set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
progress "done"
puts [format "flat-result %s %s %.1f %.1f %.1f %.1f %s" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
