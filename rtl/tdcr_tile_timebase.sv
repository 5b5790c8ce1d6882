// Tile time base

module tdcr_tile_timebase
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [COARSE_BITS-1:0] tb_coarse,
  input  logic tb_shot,
  input  logic tb_frame,
  input  logic tb_blank,
  input  logic accept,
  input  logic rebind,
  input  logic [COARSE_BITS-1:0] window,
  output logic marker,
  output logic first,
  output logic [COARSE_BITS-1:0] lane_coarse,
  output logic lane_shot,
  output logic lane_blank,
  output logic lane_parity,
  output logic lane_in_window,
  output logic close_status,
  output logic close_blank,
  output logic closed_parity
);

  localparam int LAST = CAPTURE_STAGE - 1;

  logic [COARSE_BITS-1:0] coarse;
  logic shot;
  logic blank;
  logic blank_pending;
  logic frame_blank;
  logic frame_parity;
  logic [COARSE_BITS-1:0] frame_window;
  logic [LAST:1][COARSE_BITS-1:0] coarse_stage;
  logic [LAST:1] shot_stage;
  logic [LAST-1:1] first_stage;
  logic [LAST:1] blank_stage;
  logic [LAST:1] parity_stage;
  logic [LAST:1] in_window_stage;

  // register the pins
  always_ff @(posedge clk) begin
    coarse <= tb_coarse;
    shot <= tb_shot;
    marker <= tb_frame;
    blank <= tb_blank;
  end

  // frame state of the sample at P0
  always_ff @(posedge clk) begin
    if (rst) begin
      blank_pending <= 1'b0;
      first <= 1'b0;
      frame_blank <= 1'b0;
      frame_parity <= 1'b0;
      frame_window <= WINDOW_DEFAULT;
    end else begin
      if (accept) begin
        blank_pending <= blank;
      end
      first <= rebind;
      if (rebind) begin
        frame_blank <= blank_pending;
        frame_parity <= !frame_parity;
        frame_window <= window;
      end
    end
  end

  // carry the time base with the sample to P4
  always_ff @(posedge clk) begin
    coarse_stage[1] <= coarse;
    blank_stage[1] <= frame_blank;
    parity_stage[1] <= frame_parity;
    in_window_stage[1] <= coarse < frame_window;
    for (int s = 2; s <= LAST; s++) begin
      coarse_stage[s] <= coarse_stage[s-1];
      blank_stage[s] <= blank_stage[s-1];
      parity_stage[s] <= parity_stage[s-1];
      in_window_stage[s] <= in_window_stage[s-1];
    end
  end

  // clear strobes in flight at reset
  always_ff @(posedge clk) begin
    if (rst) begin
      shot_stage <= '0;
      first_stage <= '0;
    end else begin
      shot_stage <= {shot_stage[LAST-1:1], shot};
      first_stage <= {first_stage[LAST-2:1], first};
    end
  end

  // Decode the frame close at P4, where the sample ahead still holds the
  // closing frame's blank flag, so that the lanes see one strobe each.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_status <= 1'b0;
      close_blank <= 1'b0;
    end else begin
      close_status <= first_stage[LAST-1] && !blank_stage[LAST];
      close_blank <= first_stage[LAST-1] && blank_stage[LAST];
    end
  end

  // parity of the sample captured last
  always_ff @(posedge clk) begin
    closed_parity <= parity_stage[LAST];
  end

  assign lane_coarse = coarse_stage[LAST];
  assign lane_shot = shot_stage[LAST];
  assign lane_blank = blank_stage[LAST];
  assign lane_parity = parity_stage[LAST];
  assign lane_in_window = in_window_stage[LAST];

endmodule
