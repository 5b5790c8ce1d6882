// Unknown-value monitor

module xcheck_monitor #(
  parameter WIDTH = 1,
  parameter NAME = "output",
  parameter QUALIFIER = ""
) (
  input logic             clk,
  input logic             armed,
  input logic             qualify,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown = 0;
  int active = 0;
  int unjudged = 0;
  realtime first_unknown = 0.0;

  // Sample at the falling edge, half a cycle after the output changes. A
  // data output is judged only while its valid is high.
  always @(negedge clk) begin
    if (armed && qualify === 1'b1) begin
      samples++;
      if (value != '0) active++;
      if ($isunknown(value)) begin
        if (unknown == 0) first_unknown = $realtime;
        unknown++;
      end
    end else if (armed && $isunknown(value)) begin
      unjudged++;
    end
  end

  // Print the result line, and return 1 for a failure.
  function automatic int report();
    string scope;
    string verdict;
    string first;
    scope = QUALIFIER == "" ? "" : {" with ", QUALIFIER, " high"};
    verdict = samples == 0 ? "FAIL (never sampled)" : unknown == 0 ? "PASS" : "FAIL";
    first = "";
    if (unknown > 0) first = $sformatf(", first at %0.3f ns", first_unknown);
    if (QUALIFIER == "")
      $display("xcheck: %s: %0d of %0d samples X or Z%s, %0d nonzero: %s", NAME, unknown, samples, first, active,
               verdict);
    else
      $display("xcheck: %s: %0d of %0d samples%s X or Z%s (%0d X or Z with %s low, not judged): %s", NAME,
               unknown, samples, scope, first, unjudged, QUALIFIER, verdict);
    return unknown > 0 || samples == 0;
  endfunction

endmodule
