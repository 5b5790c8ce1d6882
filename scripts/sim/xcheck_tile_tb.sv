// Tile reset unknown-value testbench

`timescale 1ns/1ps

module xcheck_tile_tb;

  import tdcr_pkg::*;

  logic                              core_clk = 1'b0;
  logic                              core_rst_n = 1'b0;
  logic [PIXELS-1:0]                 px_hit = '0;
  logic [PIXELS*PHASE_BITS-1:0]      px_phase = '0;
  logic [COARSE_BITS-1:0]            tb_coarse = '0;
  logic                              tb_shot = 1'b0;
  logic                              tb_frame = 1'b0;
  logic                              tb_blank = 1'b0;
  logic                              cfg_we = 1'b0;
  logic [CFG_ADDR_BITS-1:0]          cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0]          cfg_wdata = '0;
  logic                              ev_valid;
  logic                              ev_ready = 1'b0;
  logic [EVENT_BITS-1:0]             ev_data;
  logic [SCAN_CHAINS-1:0]            scan_out;
  logic                              armed = 1'b0;
  int                                failures;

  always #0.5 core_clk = !core_clk;

  tdcr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .px_hit(px_hit),
    .px_phase(px_phase),
    .tb_coarse(tb_coarse),
    .tb_shot(tb_shot),
    .tb_frame(tb_frame),
    .tb_blank(tb_blank),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // outputs under check
  xcheck_monitor #(
    .NAME("ev_valid")
  ) u_ev_valid (
    .clk(core_clk),
    .armed(armed),
    .qualify(1'b1),
    .value(ev_valid)
  );

  xcheck_monitor #(
    .WIDTH(SCAN_CHAINS),
    .NAME("scan_out")
  ) u_scan_out (
    .clk(core_clk),
    .armed(armed),
    .qualify(1'b1),
    .value(scan_out)
  );

  xcheck_monitor #(
    .WIDTH(EVENT_BITS),
    .NAME("ev_data"),
    .QUALIFIER("ev_valid")
  ) u_ev_data (
    .clk(core_clk),
    .armed(armed),
    .qualify(ev_valid),
    .value(ev_data)
  );

  // Write one configuration register at the next edge.
  task automatic write(input logic [CFG_ADDR_BITS-1:0] address, input logic [CFG_DATA_BITS-1:0] data);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_we = 1'b0;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // hold reset for eight edges with every input known
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    armed = 1'b1;
    $display("xcheck: reset released at %0.3f ns, outputs checked from here", $realtime);

    // configure and commit, with traffic from the first cycle
    @(negedge core_clk);
    write(ADDR_BIND_THRESHOLD, 32'd1);
    write(ADDR_MASK1, 32'h0000_00ff);
    write(ADDR_COMMIT, 32'd0);

    // Run random pixels and ready with shots every 16 cycles and a frame
    // marker every 300, and reset the tile alone in mid-traffic.
    for (int cycle = 0; cycle < 1200; cycle++) begin
      for (int word = 0; word < PIXELS / 32; word++) px_hit[word*32 +: 32] = $urandom;
      for (int word = 0; word < PIXELS * PHASE_BITS / 32; word++) px_phase[word*32 +: 32] = $urandom;
      tb_coarse = tb_coarse + 1'b1;
      tb_shot = (cycle % 16) == 0;
      tb_frame = (cycle % 300) == 40;
      ev_ready = $urandom_range(0, 3) != 0;
      core_rst_n = !(cycle >= 700 && cycle < 703);
      if (cycle % 100 == 0) $display("xcheck: cycle %0d", cycle);
      @(negedge core_clk);
    end

    failures = u_ev_valid.report() + u_scan_out.report() + u_ev_data.report();
    $display("xcheck tile: %0d outputs with X or Z: %s", failures, failures == 0 ? "XCHECK PASS" : "XCHECK FAIL");
    $finish;
  end

endmodule
