// FIFO reset handshake, one half

module tdcr_fifo_reset_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic held,
  output logic clear
);

  logic far_request_synced;
  logic far_acknowledge_synced;
  logic pending;
  logic seen;
  logic raise;

  tdcr_sync #(
    .WIDTH(2),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d({far_request, far_acknowledge}),
    .q({far_request_synced, far_acknowledge_synced})
  );

  // raise a request only after the previous acknowledge has fallen
  assign raise = (~reset_n | pending) & ~far_acknowledge_synced;

  // Branches are written as if/else so that a four-state start resolves to known values.
  always_ff @(posedge clk) begin
    if (request) begin
      if (far_acknowledge_synced && reset_n) begin
        request <= 1'b0;
      end
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // remember a reset that must wait for the previous handshake
  always_ff @(posedge clk) begin
    if (request) begin
      pending <= 1'b0;
    end else if (raise) begin
      pending <= 1'b0;
    end else if (!reset_n) begin
      pending <= 1'b1;
    end
  end

  // acknowledge one cycle after the far request is seen
  always_ff @(posedge clk) begin
    if (far_request_synced) begin
      seen <= 1'b1;
    end else begin
      seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seen) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= 1'b0;
    end
  end

  // The pointer clears on the edge that raises the acknowledge or drops the request, so the far side never sees a request end or an acknowledge begin before the pointer is 0.
  assign clear = seen | (request & far_acknowledge_synced);
  assign held = ~reset_n | request | pending | seen | acknowledge;

endmodule
