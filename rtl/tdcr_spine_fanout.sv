// Spine fan-out to the tiles

module tdcr_spine_fanout
  import tdcr_pkg::*;
#(
  parameter int DATA_BITS = 56,
  parameter int CONTROL_BITS = 3
) (
  input  logic                                clk,
  input  logic [TILES-1:0]                    column_reset_n,
  input  logic [DATA_BITS-1:0]                in_data,
  input  logic [CONTROL_BITS-1:0]             in_control,
  input  logic [TILES-1:0]                    in_select,
  output logic [TILES-1:0][DATA_BITS-1:0]     tile_data,
  output logic [TILES-1:0][CONTROL_BITS-1:0]  tile_control,
  output logic [TILES-1:0]                    tile_select
);

  // The port register and the source register take the first two stages of the time base depth.
  localparam int STAGES = TB_DEPTH - 2;
  localparam int TRUNK = STAGES - 1;
  localparam int PAIRS = TILES / 2;

  logic [TRUNK-1:0][DATA_BITS-1:0]    trunk_data;
  logic [TRUNK-1:0][CONTROL_BITS-1:0] trunk_control;
  logic [TRUNK-1:0][TILES-1:0]        trunk_select;

  // Every copy carries keep, because synthesis would otherwise merge equal registers and undo the split by distance.

  // trunk running west from the spine head
  for (genvar t = 0; t < TRUNK; t++) begin : g_trunk
    localparam int COLUMN = TILES - 1 - 2 * t;

    logic [DATA_BITS-1:0]    source_data;
    logic [CONTROL_BITS-1:0] source_control;
    logic [TILES-1:0]        source_select;

    if (t == 0) begin : g_head
      assign source_data = in_data;
      assign source_control = in_control;
      assign source_select = in_select;
    end else begin : g_next
      assign source_data = trunk_data[t-1];
      assign source_control = trunk_control[t-1];
      assign source_select = trunk_select[t-1];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      trunk_data[t] <= source_data;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!column_reset_n[COLUMN]) begin
        trunk_control[t] <= '0;
        trunk_select[t] <= '0;
      end else begin
        trunk_control[t] <= source_control;
        trunk_select[t] <= source_select;
      end
    end
  end

  // Each pair taps the trunk where it passes and adds local stages, so every path has the same depth.
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    localparam int TAP = (PAIRS - 1 - j < TRUNK - 1) ? PAIRS - 1 - j : TRUNK - 1;
    localparam int LOCAL = STAGES - 1 - TAP;

    logic [LOCAL-1:0][DATA_BITS-1:0]    local_data;
    logic [LOCAL-1:0][CONTROL_BITS-1:0] local_control;
    logic [LOCAL-1:0][1:0]              local_select;

    for (genvar s = 0; s < LOCAL; s++) begin : g_stage
      logic [DATA_BITS-1:0]    source_data;
      logic [CONTROL_BITS-1:0] source_control;
      logic [1:0]              source_select;

      if (s == 0) begin : g_tap
        assign source_data = trunk_data[TAP];
        assign source_control = trunk_control[TAP];
        assign source_select = trunk_select[TAP][2*j +: 2];
      end else begin : g_next
        assign source_data = local_data[s-1];
        assign source_control = local_control[s-1];
        assign source_select = local_select[s-1];
      end

      (* keep *)
      always_ff @(posedge clk) begin
        local_data[s] <= source_data;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!column_reset_n[2*j+1]) begin
          local_control[s] <= '0;
          local_select[s] <= '0;
        end else begin
          local_control[s] <= source_control;
          local_select[s] <= source_select;
        end
      end
    end

    // last stage sits between the two tiles and drives both
    for (genvar i = 0; i < 2; i++) begin : g_tile
      assign tile_data[2*j+i] = local_data[LOCAL-1];
      assign tile_control[2*j+i] = local_control[LOCAL-1];
      assign tile_select[2*j+i] = local_select[LOCAL-1][i];
    end
  end

endmodule
