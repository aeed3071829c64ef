// Rotation lane

module txbf_lane
  import txbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                g_valid,
  input  logic [6:0]          g_tone,
  input  logic [GRAM_W-1:0]   g_data,
  output logic                credit,
  output logic                res_valid,
  output logic [6:0]          res_tone,
  output logic [RESULT_W-1:0] res_data,
  input  logic                res_take
);
  assign {credit, res_valid, res_tone, res_data} = '0;
endmodule
