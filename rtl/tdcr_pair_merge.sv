// Tile pair merge

module tdcr_pair_merge
  import tdcr_pkg::*;
#(
  parameter int FIRST_TILE = 0
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  test_enable,
  input  logic [1:0]                            in_valid,
  output logic [1:0]                            in_ready,
  input  logic [1:0][EVENT_BITS-1:0]            in_data,
  output logic                                  out_valid,
  input  logic                                  out_ready,
  output logic [TILE_INDEX_BITS+EVENT_BITS-1:0] out_data
);

  localparam logic [TILE_INDEX_BITS-1:0] EVEN_TILE = TILE_INDEX_BITS'(FIRST_TILE);
  localparam logic [TILE_INDEX_BITS-1:0] ODD_TILE = TILE_INDEX_BITS'(FIRST_TILE + 1);

  logic                                  last_odd;
  logic                                  grant_odd;
  logic                                  merged_valid;
  logic                                  merged_ready;
  logic [TILE_INDEX_BITS+EVENT_BITS-1:0] merged_data;

  // alternate when both tiles offer an event
  assign grant_odd = in_valid[1] & (~in_valid[0] | ~last_odd);
  assign merged_valid = in_valid[0] | in_valid[1];
  assign merged_data = grant_odd ? {ODD_TILE, in_data[1]} : {EVEN_TILE, in_data[0]};
  assign in_ready[0] = merged_ready & ~grant_odd;
  assign in_ready[1] = merged_ready & grant_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_odd <= 1'b0;
    end else if (merged_valid & merged_ready) begin
      last_odd <= grant_odd;
    end
  end

  // registered output with its own skid entry
  tdcr_relay_station #(
    .WIDTH(TILE_INDEX_BITS + EVENT_BITS)
  ) u_output (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .in_valid(merged_valid),
    .in_ready(merged_ready),
    .in_data(merged_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
