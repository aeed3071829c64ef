// Output stage

module txbf_output
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      station_start,
  input  logic [6:0]                station_tones,
  input  logic [LANES-1:0]          res_valid,
  input  logic [LANES*7-1:0]        res_tone,
  input  logic [LANES*RESULT_W-1:0] res_data,
  output logic [LANES-1:0]          res_take,
  output logic                      st_valid,
  input  logic                      st_ready,
  output logic [79:0]               st_data,
  output logic                      st_last,
  output logic                      station_done
);
  assign {res_take, st_valid, st_data, st_last, station_done} = '0;
endmodule
