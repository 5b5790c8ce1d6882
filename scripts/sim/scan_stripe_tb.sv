// Stripe scan shift testbench

`timescale 1ns/1ps

module scan_stripe_tb;

  logic         shift_clk = 1'b0;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         olink_valid;
  logic [127:0] olink_data;
  logic         dlink_ready;

  // Drive both clocks from one 10 ns shift clock. Chain 8 is the only one on
  // link_clk, so no chain sees the phase between them.
  always #5 shift_clk = !shift_clk;

  tdcr_stripe dut (
    .core_clk(shift_clk),
    .link_clk(shift_clk),
    .core_rst_n(1'b1),
    .link_rst_n(1'b1),
    .px_hit('0),
    .px_phase('0),
    .tb_shot(1'b0),
    .tb_frame(1'b0),
    .olink_valid(olink_valid),
    .olink_ready(1'b0),
    .olink_data(olink_data),
    .dlink_valid(1'b0),
    .dlink_ready(dlink_ready),
    .dlink_data('0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(
    .CHAINS(9)
  ) u_shifter (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
