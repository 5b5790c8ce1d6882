// Tile scan shift testbench

`timescale 1ns/1ps

module scan_tile_tb;

  logic       core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       ev_valid;
  logic [27:0] ev_data;

  // shift clock, 10 ns
  always #5 core_clk = !core_clk;

  tdcr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .px_hit('0),
    .px_phase('0),
    .tb_coarse('0),
    .tb_shot(1'b0),
    .tb_frame(1'b0),
    .tb_blank(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .ev_valid(ev_valid),
    .ev_ready(1'b0),
    .ev_data(ev_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(
    .CHAINS(8)
  ) u_shifter (
    .clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
