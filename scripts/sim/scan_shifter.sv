// Scan shift driver

module scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned cycles;
  int unsigned seed;
  string streams;
  int file;
  logic [CHAINS-1:0] captured;
  logic [CHAINS-1:0][31:0] state;

  // Step one xorshift generator per chain, so that the chains carry
  // unrelated patterns and a crossed pair of chains shows.
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: no +cycles");
    if (!$value$plusargs("streams=%s", streams)) $fatal(1, "scan: no +streams");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    file = $fopen(streams, "w");
    if (file == 0) $fatal(1, "scan: cannot write %s", streams);
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E3779B9 * (seed + k + 1);
    end

    // Record at each falling edge the output of the rising edge before it,
    // then set the next input bit, one line per cycle.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      captured = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = xorshift(state[k]);
        scan_in[k] = state[k][0];
      end
      $fwrite(file, "%b %b\n", scan_in, captured);
      if (cycle % 2000 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    $fclose(file);
    $display("scan: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
