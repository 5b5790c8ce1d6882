// Frame marker tracker

module tdcr_frame_tracker
  import tdcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 frame_accepted,
  input  logic                 frame_blanked,
  input  logic                 frame_ignored,
  output logic                 blank_next,
  output logic                 frame_block,
  input  logic [2:0]           status_even,
  input  logic [2:0]           status_odd,
  input  logic [15:0]          discarded_packets,
  output logic                 marker_request,
  output logic [LINK_BITS-1:0] marker_word,
  input  logic                 marker_taken
);

  localparam int RING = 8;
  localparam int RING_BITS = $clog2(RING);
  localparam logic [7:0] FRAME_STATUSES = 8'(TILES * LANES);

  logic [15:0]          marker_frame;
  logic [RING_BITS:0]   unwritten;
  logic                 current_blanked;
  logic                 current_ignored;
  logic [RING-1:0]      ring_blanked;
  logic [RING-1:0]      ring_ignored;
  logic [RING_BITS-1:0] ring_write;
  logic [RING_BITS-1:0] ring_read;
  logic [1:0][2:0]      arrived;
  logic [1:0][7:0]      status_count;
  logic                 marker_ready;
  logic                 marker_written;
  logic [15:0]          word_frame;
  logic [15:0]          word_discarded;
  logic                 word_ignored;
  logic                 word_blanked;

  // frames that ended and whose marker is not written yet
  assign ring_read = marker_frame[RING_BITS-1:0];
  assign ring_write = ring_read + unwritten[RING_BITS-1:0];
  assign blank_next = unwritten != '0;

  // With all eight records in use, the time base refuses further markers and flags them as ignored.
  assign frame_block = unwritten[RING_BITS];

  // Count the written marker one cycle after it is taken, to keep the packer's emit decision off the frame counter's carry chain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_written <= 1'b0;
    end else begin
      marker_written <= marker_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_frame <= 16'd0;
    end else if (marker_written) begin
      marker_frame <= marker_frame + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unwritten <= '0;
    end else if (frame_accepted & ~marker_written) begin
      unwritten <= unwritten + 1'b1;
    end else if (marker_written & ~frame_accepted) begin
      unwritten <= unwritten - 1'b1;
    end
  end

  // record of the running frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_blanked <= 1'b0;
    end else if (frame_accepted) begin
      current_blanked <= frame_blanked;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_ignored <= 1'b0;
    end else if (frame_accepted) begin
      current_ignored <= 1'b0;
    end else if (frame_ignored) begin
      current_ignored <= 1'b1;
    end
  end

  // records of ended frames
  always_ff @(posedge clk) begin
    if (frame_accepted) begin
      ring_blanked[ring_write] <= current_blanked;
      ring_ignored[ring_write] <= current_ignored;
    end
  end

  // count statuses of the two open frames by parity
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      arrived[0] <= status_even;
      arrived[1] <= status_odd;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        status_count[p] <= 8'd0;
      end else if (marker_written && marker_frame[0] == 1'(p)) begin
        status_count[p] <= {5'd0, arrived[p]};
      end else begin
        status_count[p] <= status_count[p] + {5'd0, arrived[p]};
      end
    end
  end

  // marker of the oldest ended frame once its statuses are in
  assign marker_ready = blank_next && (ring_blanked[ring_read] || status_count[marker_frame[0]] == FRAME_STATUSES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_request <= 1'b0;
    end else if (marker_taken) begin
      marker_request <= 1'b0;
    end else if (marker_ready & ~marker_written) begin
      marker_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!marker_request) begin
      word_frame <= marker_frame;
      word_discarded <= discarded_packets;
      word_ignored <= ring_ignored[ring_read];
      word_blanked <= ring_blanked[ring_read];
    end
  end

  always_comb begin
    marker_word = '0;
    marker_word[15:0] = word_frame;
    marker_word[30] = 1'b1;
    marker_word[47:32] = word_discarded;
    marker_word[64] = word_ignored;
    marker_word[65] = word_blanked;
  end

  // The assertions hold in functional operation only. They start at the
  // first reset and stop while a test input is high, because shift loads
  // arbitrary state, and start again at the first reset that follows the
  // reset tree's shifted bits. The flags are set in an assertion's pass
  // action, which synthesis skips with the assertions, so they add no logic.
  logic checking = 1'b0;
  int unsigned functional_cycles = CHECK_FLUSH_CYCLES;

  assert property (@(posedge clk) 1'b1) begin
    if (test_enable) begin
      checking = 1'b0;
      functional_cycles = 0;
    end else begin
      if (!reset_n && functional_cycles >= CHECK_FLUSH_CYCLES)
        checking = 1'b1;
      if (functional_cycles < CHECK_FLUSH_CYCLES)
        functional_cycles++;
    end
  end

  // invariants of the marker order
  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      assert (!marker_taken || marker_request);
      assert (!frame_accepted || !frame_block);
      assert (status_count[0] <= FRAME_STATUSES && status_count[1] <= FRAME_STATUSES);
      assert (!marker_request || blank_next);
    end
  end

endmodule
