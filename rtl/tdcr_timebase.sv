// Stripe time base

module tdcr_timebase
  import tdcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   tb_shot,
  input  logic                   tb_frame,
  input  logic                   blank_next,
  input  logic                   frame_block,
  output logic                   shot,
  output logic                   frame,
  output logic                   blank,
  output logic                   ignored,
  output logic [COARSE_BITS-1:0] coarse
);

  localparam int SPACING_BITS = $clog2(MIN_MARKER_SPACING) + 1;
  localparam logic [SPACING_BITS-1:0] SPACING_DONE = SPACING_BITS'(MIN_MARKER_SPACING);

  logic                    shot_port;
  logic                    frame_port;
  logic [SPACING_BITS-1:0] spacing;
  logic                    accept;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shot_port <= 1'b0;
      frame_port <= 1'b0;
    end else begin
      shot_port <= tb_shot;
      frame_port <= tb_frame;
    end
  end

  // coarse time, cleared by each shot and saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse <= '0;
    end else if (shot_port) begin
      coarse <= '0;
    end else if (coarse != '1) begin
      coarse <= coarse + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shot <= 1'b0;
    end else begin
      shot <= shot_port;
    end
  end

  // cycles since the last accepted marker, saturating at the spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spacing <= SPACING_DONE;
    end else if (accept) begin
      spacing <= SPACING_BITS'(1);
    end else if (spacing != SPACING_DONE) begin
      spacing <= spacing + 1'b1;
    end
  end

  // A marker is also refused while the tracker has no room to record another frame.
  assign accept = frame_port & (spacing == SPACING_DONE) & ~frame_block;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame <= 1'b0;
      blank <= 1'b0;
      ignored <= 1'b0;
    end else begin
      frame <= accept;
      blank <= accept & blank_next;
      ignored <= frame_port & ~accept;
    end
  end

endmodule
