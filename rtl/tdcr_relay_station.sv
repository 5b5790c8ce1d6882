// Spine relay station

module tdcr_relay_station #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // ready is the register that says the skid entry is empty
  assign in_ready = ~skid_valid;

  assign out_free = out_ready | ~out_valid;
  assign out_load = out_free & (skid_valid | in_valid);
  assign skid_load = ~out_free & in_valid & ~skid_valid;

  // output register takes the skid entry first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_valid;
    end
  end

  tdcr_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid entry catches the word accepted while the output stalls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end
  end

  tdcr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
