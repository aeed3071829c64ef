// Pipelined CORDIC

module txbf_cordic #(
  parameter int TAG_W = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_vectoring,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic        [15:0] in_z,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic        [15:0] out_z,
  output logic [TAG_W-1:0]   out_tag
);
  assign {out_valid, out_x, out_y, out_z, out_tag} = '0;
endmodule
