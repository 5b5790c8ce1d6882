// Budgie-TDCR stripe

module tdcr_stripe
  import tdcr_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                link_clk,
  input  logic                                core_rst_n,
  input  logic                                link_rst_n,
  input  logic [TILES*PIXELS-1:0]             px_hit,
  input  logic [TILES*PIXELS*PHASE_BITS-1:0]  px_phase,
  input  logic                                tb_shot,
  input  logic                                tb_frame,
  output logic                                olink_valid,
  input  logic                                olink_ready,
  output logic [LINK_BITS-1:0]                olink_data,
  input  logic                                dlink_valid,
  output logic                                dlink_ready,
  input  logic [CFG_DATA_BITS-1:0]            dlink_data,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SCAN_CHAINS:0]                scan_in,
  output logic [SCAN_CHAINS:0]                scan_out
);

  localparam int PAIRS = TILES / 2;
  localparam int MAX_RELAYS = 1 + (TILES - 1) / 2;
  localparam int HEAD_LEAVES = 4;
  localparam int HEAD_TIMEBASE = 0;
  localparam int HEAD_EVENTS = 1;
  localparam int HEAD_CONFIG = 2;
  localparam int HEAD_OUTPUT = 3;
  localparam int LINK_LEAVES = 2;
  localparam int LINK_OUTPUT = 0;
  localparam int LINK_CONFIG = 1;
  localparam int FANOUT_DATA_BITS = COARSE_BITS + CFG_ADDR_BITS + CFG_DATA_BITS;
  localparam int FANOUT_CONTROL_BITS = 3;
  localparam int ENTRY_BITS = TILE_INDEX_BITS + EVENT_BITS;

  // core reset tree
  logic                   core_reset_synced_n;
  logic                   core_reset_root_n;
  logic [2:0]             core_reset_branch_n;
  logic [TILES-1:0]       core_reset_tile_n;
  logic                   core_reset_head_feed_n;
  logic [TILES-1:0]       core_reset_column_n;
  logic [HEAD_LEAVES-1:0] core_reset_head_n;

  // link reset tree
  logic                   link_reset_synced_n;
  logic                   link_reset_root_n;
  logic [LINK_LEAVES-1:0] link_reset_leaf_n;

  // time base and configuration
  logic                     shot;
  logic                     frame;
  logic                     blank;
  logic                     frame_ignored;
  logic [COARSE_BITS-1:0]   coarse;
  logic                     blank_next;
  logic                     frame_block;
  logic [TILES-1:0]         cfg_select;
  logic [CFG_ADDR_BITS-1:0] cfg_address;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  logic [7:0]               flush_timeout;
  logic [15:0]              discarded_packets;
  logic [TILES-1:0][FANOUT_DATA_BITS-1:0]    tile_data;
  logic [TILES-1:0][FANOUT_CONTROL_BITS-1:0] tile_control;
  logic [TILES-1:0]                          tile_select;

  // events
  logic [TILES-1:0]                                 ev_valid;
  logic [TILES-1:0]                                 ev_ready;
  logic [TILES-1:0][EVENT_BITS-1:0]                 ev_data;
  logic [TILES-1:0][MAX_RELAYS:0]                   relay_valid;
  logic [TILES-1:0][MAX_RELAYS:0]                   relay_ready;
  logic [TILES-1:0][MAX_RELAYS:0][EVENT_BITS-1:0]   relay_data;
  logic [TILES-1:0]                                 spine_valid;
  logic [TILES-1:0]                                 spine_ready;
  logic [TILES-1:0][EVENT_BITS-1:0]                 spine_data;
  logic [PAIRS-1:0]                                 stream_valid;
  logic                                             stream_ready;
  logic [PAIRS-1:0][ENTRY_BITS-1:0]                 stream_data;
  logic                                             marker_request;
  logic [LINK_BITS-1:0]                             marker_word;
  logic                                             marker_taken;
  logic [2:0]                                       status_even;
  logic [2:0]                                       status_odd;
  logic                                             word_valid;
  logic                                             word_ready;
  logic [LINK_BITS-1:0]                             word_data;

  // configuration link
  logic                     cfg_word_valid;
  logic                     cfg_word_ready;
  logic [CFG_DATA_BITS-1:0] cfg_word;
  logic                     cfg_receive_held;
  logic                     unused_output_held;
  logic                     unused_scan_in;

  // scan chains through the tiles
  logic [TILES:0][SCAN_CHAINS-1:0] scan_chain;
  logic                            test_enable;

  // clock gates stay open in scan shift and test mode
  assign test_enable = scan_en | test_mode;

  // synchronise the core reset
  tdcr_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_synced_n)
  );

  // The tile registers its reset pin once more, so tiles take depth 3 of the tree and spine registers depth 4, and both leave reset on the same edge.
  always_ff @(posedge core_clk) begin
    core_reset_root_n <= core_reset_synced_n;
  end

  // Copies at each depth carry keep, because synthesis would otherwise merge equal registers.
  for (genvar b = 0; b < 3; b++) begin : g_core_branch
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_branch_n[b] <= core_reset_root_n;
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : g_core_column
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_tile_n[k] <= core_reset_branch_n[k/(TILES/2)];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_column_n[k] <= core_reset_tile_n[k];
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_head_feed_n <= core_reset_branch_n[2];
  end

  for (genvar h = 0; h < HEAD_LEAVES; h++) begin : g_core_head
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_head_n[h] <= core_reset_head_feed_n;
    end
  end

  // synchronise the link reset
  tdcr_reset_sync u_link_reset_sync (
    .clk(link_clk),
    .test_mode(test_mode),
    .reset_in_n(link_rst_n),
    .reset_out_n(link_reset_synced_n)
  );

  always_ff @(posedge link_clk) begin
    link_reset_root_n <= link_reset_synced_n;
  end

  for (genvar l = 0; l < LINK_LEAVES; l++) begin : g_link_leaf
    (* keep *)
    always_ff @(posedge link_clk) begin
      link_reset_leaf_n[l] <= link_reset_root_n;
    end
  end

  // time base
  tdcr_timebase u_timebase (
    .clk(core_clk),
    .reset_n(core_reset_head_n[HEAD_TIMEBASE]),
    .tb_shot(tb_shot),
    .tb_frame(tb_frame),
    .blank_next(blank_next),
    .frame_block(frame_block),
    .shot(shot),
    .frame(frame),
    .blank(blank),
    .ignored(frame_ignored),
    .coarse(coarse)
  );

  // time base and configuration writes to the tiles
  tdcr_spine_fanout #(
    .DATA_BITS(FANOUT_DATA_BITS),
    .CONTROL_BITS(FANOUT_CONTROL_BITS)
  ) u_fanout (
    .clk(core_clk),
    .column_reset_n(core_reset_column_n),
    .in_data({coarse, cfg_address, cfg_data}),
    .in_control({shot, frame, blank}),
    .in_select(cfg_select),
    .tile_data(tile_data),
    .tile_control(tile_control),
    .tile_select(tile_select)
  );

  // tiles
  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    tdcr_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(core_reset_tile_n[k]),
      .px_hit(px_hit[k*PIXELS +: PIXELS]),
      .px_phase(px_phase[k*PIXELS*PHASE_BITS +: PIXELS*PHASE_BITS]),
      .tb_coarse(tile_data[k][CFG_ADDR_BITS+CFG_DATA_BITS +: COARSE_BITS]),
      .tb_shot(tile_control[k][2]),
      .tb_frame(tile_control[k][1]),
      .tb_blank(tile_control[k][0]),
      .cfg_we(tile_select[k]),
      .cfg_addr(tile_data[k][CFG_DATA_BITS +: CFG_ADDR_BITS]),
      .cfg_wdata(tile_data[k][CFG_DATA_BITS-1:0]),
      .ev_valid(ev_valid[k]),
      .ev_ready(ev_ready[k]),
      .ev_data(ev_data[k]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_chain[k]),
      .scan_out(scan_chain[k+1])
    );
  end

  assign scan_out[SCAN_CHAINS-1:0] = scan_chain[TILES];

  // Chain 8 holds the link-domain registers, which are stitched after synthesis, so its input is unread here.
  assign scan_out[SCAN_CHAINS] = 1'b0;
  assign unused_scan_in = scan_in[SCAN_CHAINS];

  // relay stations, more for tiles further from the spine head
  for (genvar k = 0; k < TILES; k++) begin : g_relay
    localparam int RELAYS = 1 + (TILES - 1 - k) / 2;

    assign relay_valid[k][0] = ev_valid[k];
    assign relay_data[k][0] = ev_data[k];
    assign ev_ready[k] = relay_ready[k][0];

    for (genvar s = 0; s < RELAYS; s++) begin : g_station
      localparam int COLUMN = (k + 2 * s < TILES) ? k + 2 * s : TILES - 1;

      tdcr_relay_station #(
        .WIDTH(EVENT_BITS)
      ) u_station (
        .clk(core_clk),
        .reset_n(core_reset_column_n[COLUMN]),
        .test_enable(test_enable),
        .in_valid(relay_valid[k][s]),
        .in_ready(relay_ready[k][s]),
        .in_data(relay_data[k][s]),
        .out_valid(relay_valid[k][s+1]),
        .out_ready(relay_ready[k][s+1]),
        .out_data(relay_data[k][s+1])
      );
    end

    for (genvar s = RELAYS + 1; s <= MAX_RELAYS; s++) begin : g_unused
      assign relay_valid[k][s] = 1'b0;
      assign relay_data[k][s] = '0;
      assign relay_ready[k][s] = 1'b0;
    end

    assign spine_valid[k] = relay_valid[k][RELAYS];
    assign spine_data[k] = relay_data[k][RELAYS];
    assign relay_ready[k][RELAYS] = spine_ready[k];
  end

  // tile pairs into four streams
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    tdcr_pair_merge #(
      .FIRST_TILE(2 * j)
    ) u_merge (
      .clk(core_clk),
      .reset_n(core_reset_head_n[HEAD_EVENTS]),
      .test_enable(test_enable),
      .in_valid(spine_valid[2*j +: 2]),
      .in_ready(spine_ready[2*j +: 2]),
      .in_data(spine_data[2*j +: 2]),
      .out_valid(stream_valid[j]),
      .out_ready(stream_ready),
      .out_data(stream_data[j])
    );
  end

  // packer and frame markers
  tdcr_packer #(
    .STREAMS(PAIRS)
  ) u_packer (
    .clk(core_clk),
    .reset_n(core_reset_head_n[HEAD_EVENTS]),
    .test_enable(test_enable),
    .in_valid(stream_valid),
    .in_ready(stream_ready),
    .in_data(stream_data),
    .flush_timeout(flush_timeout),
    .marker_request(marker_request),
    .marker_word(marker_word),
    .marker_taken(marker_taken),
    .status_even(status_even),
    .status_odd(status_odd),
    .write_valid(word_valid),
    .write_ready(word_ready),
    .write_data(word_data)
  );

  tdcr_frame_tracker u_tracker (
    .clk(core_clk),
    .reset_n(core_reset_head_n[HEAD_TIMEBASE]),
    .test_enable(test_enable),
    .frame_accepted(frame),
    .frame_blanked(blank),
    .frame_ignored(frame_ignored),
    .blank_next(blank_next),
    .frame_block(frame_block),
    .status_even(status_even),
    .status_odd(status_odd),
    .discarded_packets(discarded_packets),
    .marker_request(marker_request),
    .marker_word(marker_word),
    .marker_taken(marker_taken)
  );

  // output FIFO, core to link
  tdcr_async_fifo #(
    .WIDTH(LINK_BITS),
    .DEPTH(OUT_FIFO_DEPTH),
    .GATE_WRITE(1'b1),
    .GATE_READ(1'b0)
  ) u_output_fifo (
    .test_enable(test_enable),
    .write_clk(core_clk),
    .write_reset_n(core_reset_head_n[HEAD_OUTPUT]),
    .write_valid(word_valid),
    .write_ready(word_ready),
    .write_data(word_data),
    .read_clk(link_clk),
    .read_reset_n(link_reset_leaf_n[LINK_OUTPUT]),
    .read_valid(olink_valid),
    .read_ready(olink_ready),
    .read_data(olink_data),
    .read_held(unused_output_held)
  );

  // configuration FIFO, link to core
  tdcr_async_fifo #(
    .WIDTH(CFG_DATA_BITS),
    .DEPTH(CFG_FIFO_DEPTH),
    .GATE_WRITE(1'b0),
    .GATE_READ(1'b1)
  ) u_config_fifo (
    .test_enable(test_enable),
    .write_clk(link_clk),
    .write_reset_n(link_reset_leaf_n[LINK_CONFIG]),
    .write_valid(dlink_valid),
    .write_ready(dlink_ready),
    .write_data(dlink_data),
    .read_clk(core_clk),
    .read_reset_n(core_reset_head_n[HEAD_CONFIG]),
    .read_valid(cfg_word_valid),
    .read_ready(cfg_word_ready),
    .read_data(cfg_word),
    .read_held(cfg_receive_held)
  );

  // configuration decoder
  tdcr_cfg_decoder u_decoder (
    .clk(core_clk),
    .reset_n(core_reset_head_n[HEAD_CONFIG]),
    .test_enable(test_enable),
    .receive_held(cfg_receive_held),
    .in_valid(cfg_word_valid),
    .in_ready(cfg_word_ready),
    .in_data(cfg_word),
    .cfg_select(cfg_select),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .flush_timeout(flush_timeout),
    .discarded_packets(discarded_packets)
  );

endmodule
