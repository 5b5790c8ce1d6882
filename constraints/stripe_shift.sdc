# Stripe constraints, scan shift mode
# Times in ps, capacitances in fF.

# Clocks
# The tester shifts every chain at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 50 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Test controls
# Shift mode holds scan_en high, so every scan flip-flop takes its SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so every clock gate passes its clock
# and the reset synchronisers pass their ports straight through.
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]

# Scan access
# Chain 8 holds the link-domain registers alone, so it counts from
# link_clk and the others from core_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 50 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$link -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$link -min 50 [get_ports {scan_in[8]}]
set_output_delay {*}$link -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[8]}]

# Functional ports
# Their drivers and receivers are the registers of the functional mode,
# so they keep the functional budgets against the shift clocks.
set_input_delay {*}$core -max 350 [get_ports {px_hit[*] px_phase[*]}]
set_input_delay {*}$core -min 50 [get_ports {px_hit[*] px_phase[*]}]
set_input_delay {*}$core -max 500 [get_ports {tb_shot tb_frame}]
set_input_delay {*}$core -min 50 [get_ports {tb_shot tb_frame}]
set_input_delay {*}$link -max 720 [get_ports olink_ready]
set_input_delay {*}$link -min 50 [get_ports olink_ready]
set_output_delay {*}$link -max 720 [get_ports {olink_valid olink_data[*]}]
set_output_delay {*}$link -min 0 [get_ports {olink_valid olink_data[*]}]
set_input_delay {*}$link -max 800 [get_ports {dlink_valid dlink_data[*]}]
set_input_delay {*}$link -min 50 [get_ports {dlink_valid dlink_data[*]}]
set_output_delay {*}$link -max 800 [get_ports dlink_ready]
set_output_delay {*}$link -min 0 [get_ports dlink_ready]

# Clock-domain crossings
# Registers of one clock among a set of cells
proc clocked_by {clock cells} {
  set names {}
  foreach register [all_registers -clock $clock -cells] {
    dict set names [get_full_name $register] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Every control signal that crosses between core_clk and link_clk enters
# the first stage of a tdcr_sync instance (u_*sync): the Gray-coded
# pointers of both asynchronous FIFOs and the request and acknowledge of
# their reset handshakes. The FIFO words are the only other crossing.
set synchronisers [get_cells -hierarchical *sync/*]

# The Gray code changes one bit per step, so the synchroniser tolerates
# any delay below one period of the capturing clock. Bounding the path
# to 1.0 ns keeps the bits' skew under that, and no hold relation
# exists between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [clocked_by link_clk $synchronisers]
set_false_path -hold -from [get_clocks core_clk] -to [clocked_by link_clk $synchronisers]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [clocked_by core_clk $synchronisers]
set_false_path -hold -from [get_clocks link_clk] -to [clocked_by core_clk $synchronisers]

# A FIFO word is read only after its write pointer has crossed through
# two synchroniser stages, so it has been stable for at least two cycles
# of the reading clock. Paths from the writing clock into the FIFO's
# other registers of the reading clock (its read data) are bounded to
# 1.0 ns, well inside that.
set fifo_registers [get_cells -hierarchical -filter "full_name !~ *sync/*" *_fifo/*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [clocked_by link_clk $fifo_registers]
set_false_path -hold -from [get_clocks core_clk] -to [clocked_by link_clk $fifo_registers]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [clocked_by core_clk $fifo_registers]
set_false_path -hold -from [get_clocks link_clk] -to [clocked_by core_clk $fifo_registers]

# Asynchronous reset ports
# With test_mode high each reset port drives its domain's reset tree
# directly. The port has no clock, so its path is bounded like the other
# crossings and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
