// Channel store

module txbf_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [1:0]   wr_ant,
  input  logic [8:0]   wr_addr,
  input  logic [95:0]  wr_data,
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  input  logic [1:0]   rd_lane,
  output logic         rd_block,
  output logic         h_valid,
  output logic [6:0]   h_tone,
  output logic [1:0]   h_lane,
  output logic [383:0] h_data
);
  assign {rd_block, h_valid, h_tone, h_lane, h_data} = '0;
endmodule
