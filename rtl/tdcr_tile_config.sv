// Tile configuration registers

module tdcr_tile_config
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  input  logic accept,
  output logic [PIXELS-1:0] mask_shadow,
  output logic [PIXELS-1:0] mask,
  output logic [COUNT_BITS-1:0] threshold,
  output logic [COARSE_BITS-1:0] window
);

  localparam int MASK_WORDS = PIXELS / CFG_DATA_BITS;

  logic write;
  logic [CFG_ADDR_BITS-1:0] address;
  logic [CFG_DATA_BITS-1:0] data;
  logic commit;
  logic threshold_clk;
  logic window_clk;
  logic shadow_clk;
  logic active_clk;
  logic [MASK_WORDS-1:0][CFG_DATA_BITS-1:0] mask_staging;
  logic [COUNT_BITS-1:0] threshold_staging;
  logic [COARSE_BITS-1:0] window_staging;
  logic [COUNT_BITS-1:0] threshold_shadow;
  logic [COARSE_BITS-1:0] window_shadow;

  // register the pins
  always_ff @(posedge clk) begin
    write <= cfg_we;
    address <= cfg_addr;
    data <= cfg_wdata;
  end

  // Staging copies, one gated clock per register. Every copy is held by its
  // gate alone and has no enable of its own.
  for (genvar w = 0; w < MASK_WORDS; w++) begin : g_mask
    logic mask_clk;
    logic [CFG_DATA_BITS-1:0] staging;

    tdcr_clock_gate u_mask_gate (
      .clk(clk),
      .enable(rst || (write && address == ADDR_MASK0 + CFG_ADDR_BITS'(w))),
      .test_enable(test_enable),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        staging <= '0;
      end else begin
        staging <= data;
      end
    end

    assign mask_staging[w] = staging;
  end

  tdcr_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(rst || (write && address == ADDR_BIND_THRESHOLD)),
    .test_enable(test_enable),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold_staging <= BIND_THRESHOLD_DEFAULT;
    end else begin
      threshold_staging <= data[COUNT_BITS-1:0];
    end
  end

  tdcr_clock_gate u_window_gate (
    .clk(clk),
    .enable(rst || (write && address == ADDR_WINDOW)),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_staging <= WINDOW_DEFAULT;
    end else begin
      window_staging <= data[COARSE_BITS-1:0];
    end
  end

  // shadow copies, loaded by a commit
  assign commit = write && address == ADDR_COMMIT;

  tdcr_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(rst || commit),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      mask_shadow <= '0;
      threshold_shadow <= BIND_THRESHOLD_DEFAULT;
      window_shadow <= WINDOW_DEFAULT;
    end else begin
      mask_shadow <= mask_staging;
      threshold_shadow <= threshold_staging;
      window_shadow <= window_staging;
    end
  end

  // active copies, loaded by an accepted marker
  tdcr_clock_gate u_active_gate (
    .clk(clk),
    .enable(rst || accept),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      mask <= '0;
      threshold <= BIND_THRESHOLD_DEFAULT;
      window <= WINDOW_DEFAULT;
    end else begin
      mask <= mask_shadow;
      threshold <= threshold_shadow;
      window <= window_shadow;
    end
  end

endmodule
