# Stripe constraints, functional mode
# Times in ps, capacitances in fF.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name link_clk -period 1600 [get_ports link_clk]
set_clock_uncertainty -setup 50 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Test controls
# The layout flow sets stripe_scan_free, so that the shift paths are
# timed at the functional clock as well and get hold repair.
if {!([info exists ::stripe_scan_free] && $::stripe_scan_free)} {
  # Functional mode never shifts, so every scan flip-flop takes its D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode leaves each clock gate to its enable and each reset to
  # its synchroniser.
  set_case_analysis 0 [get_ports test_mode]
}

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

# Pixel inputs
set_input_delay {*}$core -max 350 [get_ports {px_hit[*] px_phase[*]}]
set_input_delay {*}$core -min 50 [get_ports {px_hit[*] px_phase[*]}]

# Time-base strobes
set_input_delay {*}$core -max 500 [get_ports {tb_shot tb_frame}]
set_input_delay {*}$core -min 50 [get_ports {tb_shot tb_frame}]

# Output link
set_input_delay {*}$link -max 720 [get_ports olink_ready]
set_input_delay {*}$link -min 50 [get_ports olink_ready]
set_output_delay {*}$link -max 720 [get_ports {olink_valid olink_data[*]}]
set_output_delay {*}$link -min 0 [get_ports {olink_valid olink_data[*]}]

# Downstream configuration link
set_input_delay {*}$link -max 800 [get_ports {dlink_valid dlink_data[*]}]
set_input_delay {*}$link -min 50 [get_ports {dlink_valid dlink_data[*]}]
set_output_delay {*}$link -max 800 [get_ports dlink_ready]
set_output_delay {*}$link -min 0 [get_ports dlink_ready]

# Scan access
# The chains shift only in the shift mode, and scan_en is held at 0 here,
# so the scan ports are static and get no budget in this mode. Like the
# other asynchronous ports they keep a 1.0 ns bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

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
# Each reset enters the tdcr_sync of its own tdcr_reset_sync. The port
# has no clock, so its path is bounded like the other crossings and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
