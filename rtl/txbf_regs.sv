// Registers and calibration window

module txbf_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_req,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic        bridge_write,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        cal_enable,
  output logic        cal_write,
  output logic [8:0]  cal_addr,
  output logic [31:0] cal_wdata,
  input  logic [31:0] cal_rdata,
  input  logic        cal_rd_enable,
  input  logic [8:0]  cal_rd_addr,
  output logic [7:0]  slot_cfg,
  output logic [15:0] age_limit,
  output logic [15:0] tick_div,
  input  logic [3:0]  slot_complete,
  input  logic [3:0]  slot_open,
  input  logic [35:0] slot_rows,
  input  logic [63:0] slot_stamp,
  input  logic [63:0] slot_age,
  input  logic [15:0] time_now
);
  assign {bridge_ack, bridge_rdata, cal_enable, cal_write, cal_addr, cal_wdata, slot_cfg, age_limit, tick_div} = '0;
endmodule
