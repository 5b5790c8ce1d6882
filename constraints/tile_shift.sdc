# Budgie-TDCR tile, scan shift mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# Shift mode holds scan_en high, so every flip-flop takes SI and the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival core_clk]

# scan chains
# The chains run from tile to tile through the spine, so each hop takes the
# stripe's scan budget of 3 ns.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Their drivers and receivers in the stripe are the same registers as in the
# functional mode, so the same budgets hold.
set pixel_inputs [get_ports {px_hit[*] px_phase[*]}]
set_input_delay {*}$outside -max 400 $pixel_inputs
set_input_delay {*}$outside -min 60 $pixel_inputs
set spine_inputs [get_ports {tb_coarse[*] tb_shot tb_frame tb_blank cfg_we cfg_addr[*] cfg_wdata[*] core_rst_n ev_ready scan_en test_mode}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs
set event_outputs [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max 400 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs
