// Pixel port register

module tdcr_pixel_port
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic [PIXELS-1:0] px_hit,
  input  logic [PIXELS*PHASE_BITS-1:0] px_phase,
  output logic [PIXELS-1:0] hit,
  output logic [PIXELS-1:0][PHASE_BITS-1:0] phase
);

  // sample every pixel at every edge
  always_ff @(posedge clk) begin
    hit <= px_hit;
    phase <= px_phase;
  end

endmodule
