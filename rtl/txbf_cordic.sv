// Pipelined CORDIC

module txbf_cordic (
  input  logic clk
);
endmodule
