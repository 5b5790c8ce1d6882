// Reset synchroniser

module tdcr_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronised_n;

  tdcr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(reset_in_n),
    .q(synchronised_n)
  );

  // Bypass the synchroniser in test mode so that the port controls reset directly.
  assign reset_out_n = test_mode ? reset_in_n : synchronised_n;

endmodule
