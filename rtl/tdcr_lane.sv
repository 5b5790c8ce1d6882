// Converter lane

module tdcr_lane
  import tdcr_pkg::*;
#(
  parameter int LANE_NUMBER = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic hit,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [PIXEL_INDEX_BITS-1:0] pixel,
  input  logic bound,
  input  logic [COARSE_BITS-1:0] coarse,
  input  logic shot,
  input  logic blank,
  input  logic parity,
  input  logic in_window,
  input  logic close_status,
  input  logic close_blank,
  input  logic closed_parity,
  input  logic pop,
  output logic request,
  output logic [EVENT_BITS-1:0] event_word
);

  localparam int ENTRY_BITS = EVENT_BITS - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic parity;
    logic [PIXEL_INDEX_BITS-1:0] pixel;
    logic unbound;
    logic spans_blank;
    logic overrun;
    logic [DROP_BITS-1:0] drops;
  } status_t;

  logic last_bound;
  logic [PIXEL_INDEX_BITS-1:0] last_pixel;
  logic armed;
  logic armed_now;
  logic candidate;
  logic push;
  logic dropped;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] next_fill;
  logic queue_ready;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DROP_BITS-1:0] drops;
  logic spans_blank;
  logic status_first;
  logic pop_status;
  logic pop_hit;
  logic [FILL_BITS-1:0] hits_behind;
  status_t new_status;
  logic older_valid;
  logic [FILL_BITS-1:0] older_ahead;
  logic newer_valid;
  logic [FILL_BITS-1:0] newer_ahead;
  logic next_older_valid;
  logic [FILL_BITS-1:0] next_older_ahead;
  logic next_newer_valid;
  logic [FILL_BITS-1:0] next_newer_ahead;
  logic older_slot;
  status_t slot0;
  status_t slot1;
  status_t older;
  logic both_pending;
  logic target;
  logic write0;
  logic write1;
  logic merge0;
  logic merge1;
  logic [DROP_BITS-1:0] newer_drops;
  logic newer_spans;
  logic [DROP_BITS:0] merged_sum;
  logic [DROP_BITS-1:0] merged_drops;

  // binding of the sample captured last
  always_ff @(posedge clk) begin
    last_bound <= bound;
    last_pixel <= pixel;
  end

  // take the first hit of each shot window
  assign armed_now = armed | shot;
  assign candidate = armed_now & bound & hit & in_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= armed_now & !candidate;
    end
  end

  // queue a candidate when there is room before this edge
  assign push = candidate & !blank & (fill != FILL_BITS'(QUEUE_DEPTH));
  assign dropped = candidate & !push;

  // Head of the lane: the older status once the hits before it have left.
  // Both head flags are registered to keep the lane's request short.
  assign request = status_first || queue_ready;
  assign pop_status = pop & status_first;
  assign pop_hit = pop & !status_first;
  assign next_fill = fill + FILL_BITS'(push) - FILL_BITS'(pop_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_ready <= 1'b0;
      status_first <= 1'b0;
    end else begin
      fill <= next_fill;
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop_hit);
      queue_ready <= next_fill != '0;
      status_first <= next_older_valid && next_older_ahead == '0;
    end
  end

  // write one queue entry per gated clock
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    tdcr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {parity, pixel, coarse, phase};
    end

    assign entry[i] = stored;
  end

  // close the frame when the first sample of the next one arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
      spans_blank <= 1'b0;
    end else begin
      drops <= close_status ? DROP_BITS'(dropped) : drops + DROP_BITS'(dropped && drops != '1);
      if (close_status) begin
        spans_blank <= 1'b0;
      end else if (close_blank) begin
        spans_blank <= 1'b1;
      end
    end
  end

  always_comb begin
    new_status.parity = closed_parity;
    new_status.pixel = last_bound ? last_pixel : PIXEL_INDEX_BITS'(LANE_NUMBER);
    new_status.unbound = !last_bound;
    new_status.spans_blank = spans_blank;
    new_status.overrun = 1'b0;
    new_status.drops = drops;
  end

  // Keep the order and hit counts of the two pending statuses in a small
  // shifting pair, and their words in two slots named by older_slot, so that
  // a status leaving moves no word.
  assign hits_behind = fill - FILL_BITS'(pop_hit);

  always_comb begin
    next_older_valid = older_valid;
    next_older_ahead = older_ahead;
    next_newer_valid = newer_valid;
    next_newer_ahead = newer_ahead;
    if (pop_status) begin
      next_older_valid = newer_valid;
      next_older_ahead = newer_ahead;
      next_newer_valid = 1'b0;
    end
    if (pop_hit) begin
      next_older_ahead = older_ahead - 1'b1;
      next_newer_ahead = newer_ahead - 1'b1;
    end
    if (close_status && !older_valid) begin
      next_older_valid = 1'b1;
      next_older_ahead = hits_behind;
    end else if (close_status && !newer_valid && pop_status) begin
      next_older_valid = 1'b1;
      next_older_ahead = hits_behind;
    end else if (close_status && !newer_valid) begin
      next_newer_valid = 1'b1;
      next_newer_ahead = hits_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
      older_slot <= 1'b0;
    end else begin
      older_valid <= next_older_valid;
      newer_valid <= next_newer_valid;
      older_slot <= older_slot ^ pop_status;
    end
  end

  always_ff @(posedge clk) begin
    older_ahead <= next_older_ahead;
    newer_ahead <= next_newer_ahead;
  end

  // write the free slot, or merge into the newer one when both are pending
  assign both_pending = older_valid & newer_valid;
  assign target = older_valid ? !older_slot : older_slot;
  assign write0 = close_status & !both_pending & !target;
  assign write1 = close_status & !both_pending & target;
  assign merge0 = close_status & both_pending & !target;
  assign merge1 = close_status & both_pending & target;
  assign newer_drops = older_slot ? slot0.drops : slot1.drops;
  assign newer_spans = older_slot ? slot0.spans_blank : slot1.spans_blank;
  assign merged_sum = newer_drops + drops;
  assign merged_drops = merged_sum[DROP_BITS] ? '1 : merged_sum[DROP_BITS-1:0];

  always_ff @(posedge clk) begin
    if (write0) begin
      slot0 <= new_status;
    end else if (merge0) begin
      slot0.spans_blank <= newer_spans | spans_blank;
      slot0.overrun <= 1'b1;
      slot0.drops <= merged_drops;
    end
    if (write1) begin
      slot1 <= new_status;
    end else if (merge1) begin
      slot1.spans_blank <= newer_spans | spans_blank;
      slot1.overrun <= 1'b1;
      slot1.drops <= merged_drops;
    end
  end

  assign older = older_slot ? slot1 : slot0;

  assign event_word = status_first ? {1'b1, older} : {1'b0, entry[read_pointer]};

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
      if (rst && functional_cycles >= CHECK_FLUSH_CYCLES)
        checking = 1'b1;
      if (functional_cycles < CHECK_FLUSH_CYCLES)
        functional_cycles++;
    end
  end

  // queue and status bookkeeping
  assert property (@(posedge clk) disable iff (rst || !checking) fill <= FILL_BITS'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checking) !newer_valid || older_valid);
  assert property (@(posedge clk) disable iff (rst || !checking) !newer_valid || newer_ahead >= older_ahead);
  assert property (@(posedge clk) disable iff (rst || !checking) !older_valid || older_ahead <= fill);
  assert property (@(posedge clk) disable iff (rst || !checking) !newer_valid || newer_ahead <= fill);
  assert property (@(posedge clk) disable iff (rst || !checking) !(pop_hit && older_valid) || older_ahead != '0);
  assert property (@(posedge clk) disable iff (rst || !checking) !pop || request);
  assert property (@(posedge clk) disable iff (rst || !checking) !(close_status && close_blank));
  assert property (@(posedge clk) disable iff (rst || !checking) status_first == (older_valid && older_ahead == '0));
  assert property (@(posedge clk) disable iff (rst || !checking) queue_ready == (fill != '0));

endmodule
