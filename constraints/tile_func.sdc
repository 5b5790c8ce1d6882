# Budgie-TDCR tile, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan and test are held off here. The flow sets tile_scan_free to time the
# shift paths at the functional clock as well, which gives them hold repair.
if {!([info exists ::tile_scan_free] && $::tile_scan_free)} {
    # Mission mode never shifts, so every flip-flop takes D; the shift mode times SI.
    set_case_analysis 0 [get_ports scan_en]
    # Mission mode leaves every clock gate to its functional enable.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival core_clk]

# pixel port
# The stripe's 350 ps budget ends at its north pins, and its band buffer adds
# about 50 ps at SS. The early bound adds 10 ps for that buffer at FF to the
# stripe's 50 ps.
set pixel_inputs [get_ports {px_hit[*] px_phase[*]}]
set_input_delay {*}$outside -max 400 $pixel_inputs
set_input_delay {*}$outside -min 60 $pixel_inputs

# time base, configuration and reset
# These come from the last register of the stripe's distribution pipelines,
# which needs about 90 ps at SS to reach the pin and 25 ps at FF.
set spine_inputs [get_ports {tb_coarse[*] tb_shot tb_frame tb_blank cfg_we cfg_addr[*] cfg_wdata[*] core_rst_n}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs

# event link
# ev_ready comes from the first relay station's register, like the spine
# inputs. The relay station needs about 110 ps at SS of the output budget for
# its wire, skid multiplexer and setup.
set_input_delay {*}$outside -max 300 [get_ports ev_ready]
set_input_delay {*}$outside -min 25 [get_ports ev_ready]
set event_outputs [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max 400 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# scan and test
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 25 $test_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
