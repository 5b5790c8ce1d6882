// Event merge

module tdcr_event_merge
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0][EVENT_BITS-1:0] event_word,
  input  logic ev_ready,
  output logic [LANES-1:0] pop,
  output logic ev_valid,
  output logic [EVENT_BITS-1:0] ev_data
);

  logic [LANES-1:0] after_last;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] grant_masked;
  logic [LANES-1:0] grant_any;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] next_after;
  logic [EVENT_BITS-1:0] selected;
  logic load;

  // round robin from the lane after the last one served
  assign masked = request & after_last;

  always_comb begin
    logic seen_masked;
    logic seen_any;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      grant_masked[l] = masked[l] & !seen_masked;
      grant_any[l] = request[l] & !seen_any;
      seen_masked = seen_masked | masked[l];
      seen_any = seen_any | request[l];
    end
  end

  assign grant = masked != '0 ? grant_masked : grant_any;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      next_after[l] = below;
      below = below | grant[l];
    end
  end

  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | ({EVENT_BITS{grant[l]}} & event_word[l]);
    end
  end

  // ev_ready enables the output register directly
  assign load = ev_ready | !ev_valid;
  assign pop = {LANES{load}} & grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      after_last <= '1;
    end else if (load) begin
      ev_valid <= request != '0;
      if (request != '0) begin
        after_last <= next_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ev_data <= selected;
    end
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
      if (rst && functional_cycles >= CHECK_FLUSH_CYCLES)
        checking = 1'b1;
      if (functional_cycles < CHECK_FLUSH_CYCLES)
        functional_cycles++;
    end
  end

  // one grant, and one whenever a lane asks
  assert property (@(posedge clk) disable iff (rst || !checking) $countones(grant) <= 1);
  assert property (@(posedge clk) disable iff (rst || !checking) request == '0 || $countones(grant) == 1);

endmodule
