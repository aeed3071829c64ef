// Reset synchronizer with scan bypass

module txbf_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  txbf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Take the pin directly in scan mode, so that the tester controls reset
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
