// Gram matrix unit

module txbf_gram
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              h_valid,
  input  logic [6:0]        h_tone,
  input  logic [1:0]        h_lane,
  input  logic [383:0]      h_data,
  output logic [LANES-1:0]  g_valid,
  output logic [6:0]        g_tone,
  output logic [GRAM_W-1:0] g_data
);
  assign {g_valid, g_tone, g_data} = '0;
endmodule
