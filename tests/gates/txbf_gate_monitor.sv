// Clock gate monitor

module txbf_gate_monitor #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic scan_run,
  input logic test_mode,
  input logic enable,
  input logic gated_clk
);

  localparam int REPORT_LIMIT = 5;

  logic sampled_enable = 1'b0;
  logic sampled_test = 1'b0;
  bit armed = 1'b0;
  int pulses = 0;
  longint edges = 0;
  longint closed_edges = 0;
  longint forced_edges = 0;
  int errors = 0;

  // Sample the enables as the gate's latch holds them, just before the rising edge
  always @(posedge clk) begin
    sampled_enable = enable;
    sampled_test = test_mode;
  end

  always @(posedge gated_clk) pulses++;

  // Compare the pulses of each cycle with its enables
  // The gated clock must rise exactly when the functional enable or the test enable was high, so it stops
  // while its unit is idle in use and runs on every edge while scan_en or scan_mode is high.
  always @(negedge clk) begin
    if (armed && !$isunknown({sampled_enable, sampled_test})) begin
      edges++;
      if (!sampled_enable && !sampled_test) closed_edges++;
      if (!sampled_enable && sampled_test) forced_edges++;
      if (pulses != int'(sampled_enable || sampled_test)) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $error("%s gate: %0d gated clock pulses with enable %b and test enable %b", NAME, pulses, sampled_enable,
                 sampled_test);
        end
      end
    end
    armed = 1'b1;
    pulses = 0;
  end

  // Fail a run in which the gate never closed, or the scan run in which the test enable never opened it
  function automatic int finish_check();
    if (closed_edges == 0) begin
      errors++;
      $error("%s gate: never closed in functional mode over %0d edges", NAME, edges);
    end
    if (scan_run && forced_edges == 0) begin
      errors++;
      $error("%s gate: never opened by the test enable alone over %0d edges", NAME, edges);
    end
    $display("gates: %s gate, %0d edges, closed on %0d, opened by the test enable on %0d, %0d errors", NAME, edges,
             closed_edges, forced_edges, errors);
    return errors;
  endfunction

endmodule
