// Pixel-to-lane crossbar

module tdcr_crossbar
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [PIXELS-1:0] hit,
  input  logic [PIXELS-1:0][PHASE_BITS-1:0] phase,
  input  logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] bind_pixel,
  input  logic [LANES-1:0] bind_valid,
  output logic [LANES-1:0] lane_hit,
  output logic [LANES-1:0][PHASE_BITS-1:0] lane_phase,
  output logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] lane_pixel,
  output logic [LANES-1:0] lane_bound
);

  localparam int SAMPLE_BITS = 1 + PHASE_BITS;
  localparam int LOCAL_BITS = $clog2(GROUP_PIXELS);
  localparam int GROUP_BITS = PIXEL_INDEX_BITS - LOCAL_BITS;
  localparam int HALVES = GROUPS / 2;
  localparam int QUARTERS = GROUPS / 4;
  localparam int LAST = CAPTURE_STAGE - 1;

  logic [PIXELS-1:0][SAMPLE_BITS-1:0] sample;
  logic [LANES-1:0][GROUPS-1:0] group_select;
  logic [LANES-1:0][GROUP_PIXELS-1:0] local_select;
  logic [GROUPS-1:0][LANES-1:0][SAMPLE_BITS-1:0] group_word;
  logic [GROUPS-1:0][LANES-1:0][SAMPLE_BITS-1:0] word_p1;
  logic [HALVES-1:0][LANES-1:0][SAMPLE_BITS-1:0] word_p2;
  logic [QUARTERS-1:0][LANES-1:0][SAMPLE_BITS-1:0] word_p3;
  logic [LANES-1:0][SAMPLE_BITS-1:0] word_p4;
  logic [LAST:1][LANES-1:0][PIXEL_INDEX_BITS-1:0] pixel_stage;
  logic [LAST:1][LANES-1:0] bound_stage;

  // pack each pixel as phase and hit
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      sample[p] = {phase[p], hit[p]};
    end
  end

  // decode each binding into group and pixel selects
  for (genvar l = 0; l < LANES; l++) begin : g_decode
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_select[l][g] = bind_valid[l] && bind_pixel[l][PIXEL_INDEX_BITS-1:LOCAL_BITS] == GROUP_BITS'(g);
    end
    for (genvar i = 0; i < GROUP_PIXELS; i++) begin : g_pixel
      assign local_select[l][i] = bind_pixel[l][LOCAL_BITS-1:0] == LOCAL_BITS'(i);
    end
  end

  // select one pixel of each group for each lane
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [GROUP_PIXELS-1:0] pick;
      logic [SAMPLE_BITS-1:0] word;

      assign pick = local_select[l];

      always_comb begin
        word = '0;
        for (int i = 0; i < GROUP_PIXELS; i++) begin
          word = word | ({SAMPLE_BITS{pick[i]}} & sample[g*GROUP_PIXELS+i]);
        end
      end

      assign group_word[g][l] = {SAMPLE_BITS{group_select[l][g]}} & word;
    end
  end

  // P1 to P4: merge the groups in pairs on the way south
  always_ff @(posedge clk) begin
    word_p1 <= group_word;
    for (int h = 0; h < HALVES; h++) begin
      word_p2[h] <= word_p1[2*h] | word_p1[2*h+1];
    end
    for (int q = 0; q < QUARTERS; q++) begin
      word_p3[q] <= word_p2[2*q] | word_p2[2*q+1];
    end
    word_p4 <= word_p3[0] | word_p3[1];
  end

  // carry the pixel index with its sample
  always_ff @(posedge clk) begin
    pixel_stage[1] <= bind_pixel;
    for (int s = 2; s <= LAST; s++) begin
      pixel_stage[s] <= pixel_stage[s-1];
    end
  end

  // clear the bound flags in flight at reset
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_stage <= '0;
    end else begin
      bound_stage <= {bound_stage[LAST-1:1], bind_valid};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign lane_hit[l] = word_p4[l][0];
    assign lane_phase[l] = word_p4[l][SAMPLE_BITS-1:1];
  end

  assign lane_pixel = pixel_stage[LAST];
  assign lane_bound = bound_stage[LAST];

endmodule
