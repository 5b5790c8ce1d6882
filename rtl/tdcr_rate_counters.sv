// Pixel rate counters

module tdcr_rate_counters
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [PIXELS-1:0] hit,
  input  logic [PIXELS-1:0] mask,
  input  logic first,
  input  logic freeze,
  output logic [PIXELS-1:0][COUNT_BITS-1:0] count
);

  logic bank_enable;
  logic bank_clk;
  logic [PIXELS-1:0] counted;
  logic [PIXELS-1:0] increment;

  // Hold the bank from the marker until the new frame starts. The gate is the
  // only hold, so the counts move in every cycle while test_mode holds it open.
  assign bank_enable = rst | first | !freeze;

  tdcr_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  assign counted = hit & ~mask;

  // stop at the all-ones count
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      increment[p] = counted[p] && count[p] != '1;
    end
  end

  // count unmasked hits
  always_ff @(posedge bank_clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      if (rst) begin
        count[p] <= '0;
      end else if (first) begin
        count[p] <= COUNT_BITS'(counted[p]);
      end else begin
        count[p] <= count[p] + COUNT_BITS'(increment[p]);
      end
    end
  end

endmodule
