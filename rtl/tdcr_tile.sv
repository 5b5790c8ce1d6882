// Budgie-TDCR tile

module tdcr_tile
  import tdcr_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [PIXELS-1:0] px_hit,
  input  logic [PIXELS*PHASE_BITS-1:0] px_phase,
  input  logic [COARSE_BITS-1:0] tb_coarse,
  input  logic tb_shot,
  input  logic tb_frame,
  input  logic tb_blank,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic ev_valid,
  input  logic ev_ready,
  output logic [EVENT_BITS-1:0] ev_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic rst;
  logic test_enable;
  logic [PIXELS-1:0] hit;
  logic [PIXELS-1:0][PHASE_BITS-1:0] phase;
  logic marker;
  logic first;
  logic accept;
  logic ranking;
  logic rebind;
  logic [PIXELS-1:0] mask_shadow;
  logic [PIXELS-1:0] mask;
  logic [COUNT_BITS-1:0] threshold;
  logic [COARSE_BITS-1:0] window;
  logic [PIXELS-1:0][COUNT_BITS-1:0] count;
  logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] bind_pixel;
  logic [LANES-1:0] bind_valid;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0][PHASE_BITS-1:0] lane_phase;
  logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] lane_pixel;
  logic [LANES-1:0] lane_bound;
  logic [COARSE_BITS-1:0] lane_coarse;
  logic lane_shot;
  logic lane_blank;
  logic lane_parity;
  logic lane_in_window;
  logic close_status;
  logic close_blank;
  logic closed_parity;
  logic [LANES-1:0] request;
  logic [LANES-1:0][EVENT_BITS-1:0] event_word;
  logic [LANES-1:0] pop;

  // register the reset pin like any other input
  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  // open every clock gate in test
  assign test_enable = scan_en | test_mode;

  // chains are stitched after synthesis
  assign scan_out = '0;

  tdcr_pixel_port u_pixel_port (
    .clk(core_clk),
    .px_hit(px_hit),
    .px_phase(px_phase),
    .hit(hit),
    .phase(phase)
  );

  tdcr_tile_timebase u_timebase (
    .clk(core_clk),
    .rst(rst),
    .tb_coarse(tb_coarse),
    .tb_shot(tb_shot),
    .tb_frame(tb_frame),
    .tb_blank(tb_blank),
    .accept(accept),
    .rebind(rebind),
    .window(window),
    .marker(marker),
    .first(first),
    .lane_coarse(lane_coarse),
    .lane_shot(lane_shot),
    .lane_blank(lane_blank),
    .lane_parity(lane_parity),
    .lane_in_window(lane_in_window),
    .close_status(close_status),
    .close_blank(close_blank),
    .closed_parity(closed_parity)
  );

  tdcr_tile_config u_config (
    .clk(core_clk),
    .rst(rst),
    .test_enable(test_enable),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .accept(accept),
    .mask_shadow(mask_shadow),
    .mask(mask),
    .threshold(threshold),
    .window(window)
  );

  tdcr_rate_counters u_counters (
    .clk(core_clk),
    .rst(rst),
    .test_enable(test_enable),
    .hit(hit),
    .mask(mask),
    .first(first),
    .freeze(accept | ranking),
    .count(count)
  );

  tdcr_ranker u_ranker (
    .clk(core_clk),
    .rst(rst),
    .test_enable(test_enable),
    .marker(marker),
    .count(count),
    .mask_shadow(mask_shadow),
    .threshold(threshold),
    .accept(accept),
    .ranking(ranking),
    .rebind(rebind),
    .bind_pixel(bind_pixel),
    .bind_valid(bind_valid)
  );

  tdcr_crossbar u_crossbar (
    .clk(core_clk),
    .rst(rst),
    .hit(hit),
    .phase(phase),
    .bind_pixel(bind_pixel),
    .bind_valid(bind_valid),
    .lane_hit(lane_hit),
    .lane_phase(lane_phase),
    .lane_pixel(lane_pixel),
    .lane_bound(lane_bound)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tdcr_lane #(
      .LANE_NUMBER(l)
    ) u_lane (
      .clk(core_clk),
      .rst(rst),
      .test_enable(test_enable),
      .hit(lane_hit[l]),
      .phase(lane_phase[l]),
      .pixel(lane_pixel[l]),
      .bound(lane_bound[l]),
      .coarse(lane_coarse),
      .shot(lane_shot),
      .blank(lane_blank),
      .parity(lane_parity),
      .in_window(lane_in_window),
      .close_status(close_status),
      .close_blank(close_blank),
      .closed_parity(closed_parity),
      .pop(pop[l]),
      .request(request[l]),
      .event_word(event_word[l])
    );
  end

  tdcr_event_merge u_merge (
    .clk(core_clk),
    .rst(rst),
    .test_enable(test_enable),
    .request(request),
    .event_word(event_word),
    .ev_ready(ev_ready),
    .pop(pop),
    .ev_valid(ev_valid),
    .ev_data(ev_data)
  );

endmodule
