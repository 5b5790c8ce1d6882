// Stripe reset unknown-value testbench

`timescale 1ns/1ps

module xcheck_stripe_tb;

  import tdcr_pkg::*;

  localparam int STRIPE_PIXELS = TILES * PIXELS;

  logic                                core_clk = 1'b0;
  logic                                link_clk = 1'b0;
  logic                                core_rst_n = 1'b0;
  logic                                link_rst_n = 1'b0;
  logic [STRIPE_PIXELS-1:0]            px_hit = '0;
  logic [STRIPE_PIXELS*PHASE_BITS-1:0] px_phase = '0;
  logic                                tb_shot = 1'b0;
  logic                                tb_frame = 1'b0;
  logic                                olink_valid;
  logic                                olink_ready = 1'b0;
  logic [LINK_BITS-1:0]                olink_data;
  logic                                dlink_valid = 1'b0;
  logic                                dlink_ready;
  logic [CFG_DATA_BITS-1:0]            dlink_data = '0;
  logic [SCAN_CHAINS:0]                scan_out;
  logic                                core_armed = 1'b0;
  logic                                link_armed = 1'b0;
  logic                                running = 1'b1;
  int                                  failures;

  // clocks, 1.0 ns and 1.6 ns, with an offset between them
  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #0.8 link_clk = !link_clk;
  end

  tdcr_stripe dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .px_hit(px_hit),
    .px_phase(px_phase),
    .tb_shot(tb_shot),
    .tb_frame(tb_frame),
    .olink_valid(olink_valid),
    .olink_ready(olink_ready),
    .olink_data(olink_data),
    .dlink_valid(dlink_valid),
    .dlink_ready(dlink_ready),
    .dlink_data(dlink_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // outputs under check
  xcheck_monitor #(
    .NAME("olink_valid")
  ) u_olink_valid (
    .clk(link_clk),
    .armed(link_armed),
    .qualify(1'b1),
    .value(olink_valid)
  );

  xcheck_monitor #(
    .NAME("dlink_ready")
  ) u_dlink_ready (
    .clk(link_clk),
    .armed(link_armed),
    .qualify(1'b1),
    .value(dlink_ready)
  );

  xcheck_monitor #(
    .WIDTH(SCAN_CHAINS),
    .NAME("scan_out[7:0]")
  ) u_scan_core (
    .clk(core_clk),
    .armed(core_armed),
    .qualify(1'b1),
    .value(scan_out[SCAN_CHAINS-1:0])
  );

  xcheck_monitor #(
    .NAME("scan_out[8]")
  ) u_scan_link (
    .clk(link_clk),
    .armed(link_armed),
    .qualify(1'b1),
    .value(scan_out[SCAN_CHAINS])
  );

  xcheck_monitor #(
    .WIDTH(LINK_BITS),
    .NAME("olink_data"),
    .QUALIFIER("olink_valid")
  ) u_olink_data (
    .clk(link_clk),
    .armed(link_armed),
    .qualify(olink_valid),
    .value(olink_data)
  );

  // core side: pixels, shots every 20 cycles, a frame marker every 300
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; running; cycle++) begin
      @(negedge core_clk);
      if (core_armed) begin
        for (int word = 0; word < STRIPE_PIXELS / 32; word++) px_hit[word*32 +: 32] = $urandom;
        for (int word = 0; word < STRIPE_PIXELS * PHASE_BITS / 32; word++) px_phase[word*32 +: 32] = $urandom;
        tb_shot = (cycle % 20) == 0;
        tb_frame = (cycle % 300) == 60;
      end
    end
  end

  // Offer one packet that writes WINDOW of tile 0, then random words, with
  // olink_ready random. Words are offered only while the link side is armed.
  initial begin
    logic [CFG_DATA_BITS-1:0] packet [3];
    int index;
    index = 0;
    packet[0] = {CFG_SYNC, 8'h01, ADDR_WINDOW, 8'd1};
    packet[1] = 32'h0000_0400;
    packet[2] = packet[0] + packet[1];
    while (running) begin
      @(negedge link_clk);
      olink_ready = link_armed && $urandom_range(0, 3) != 0;
      if (dlink_valid && dlink_ready) index++;
      dlink_valid = link_armed && $urandom_range(0, 1);
      dlink_data = index < 3 ? packet[index] : $urandom;
    end
  end

  initial begin
    // hold both resets with every input known, then release the core
    // domain first and the link domain a few cycles later
    #40.3;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_armed = 1'b1;
    $display("xcheck: core_rst_n released at 40.300 ns, core outputs checked from %0.3f ns", $realtime);
    #4.9;
    link_rst_n = 1'b1;
    @(posedge link_clk);
    link_armed = 1'b1;
    $display("xcheck: link_rst_n released at 45.200 ns, link outputs checked from %0.3f ns", $realtime);

    // reset each domain alone in mid-traffic
    #400.13;
    $display("xcheck: core_rst_n pulsed low for 3.0 ns at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    #3.0;
    core_rst_n = 1'b1;
    #400.41;
    $display("xcheck: link_rst_n pulsed low for 4.8 ns at %0.3f ns", $realtime);
    link_rst_n = 1'b0;
    #4.8;
    link_rst_n = 1'b1;
    #400.0;

    running = 1'b0;
    failures = u_olink_valid.report() + u_dlink_ready.report() + u_scan_core.report() + u_scan_link.report()
               + u_olink_data.report();
    $display("xcheck stripe: %0d outputs with X or Z: %s", failures, failures == 0 ? "XCHECK PASS" : "XCHECK FAIL");
    $finish;
  end

  // report progress
  always begin
    #200;
    $display("xcheck: %0.0f ns", $realtime);
  end

endmodule
