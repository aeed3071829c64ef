// Channel ingest and slot bookkeeping

module txbf_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ch_valid,
  input  logic [95:0]  ch_row,
  input  logic [6:0]   ch_tone,
  input  logic [1:0]   ch_ant,
  input  logic [1:0]   ch_slot,
  input  logic [7:0]   slot_cfg,
  input  logic [15:0]  tick_div,
  output logic         cal_rd_enable,
  output logic [8:0]   cal_rd_addr,
  input  logic [31:0]  cal_rd_data,
  output logic         wr_valid,
  output logic [1:0]   wr_ant,
  output logic [8:0]   wr_addr,
  output logic [95:0]  wr_data,
  output logic         row_valid,
  output logic [1:0]   row_slot,
  output logic [3:0]   slot_complete_next,
  output logic [3:0]   slot_bw40_next,
  output logic [63:0]  slot_age_next,
  output logic [3:0]   slot_complete,
  output logic [3:0]   slot_open,
  output logic [35:0]  slot_rows,
  output logic [63:0]  slot_stamp,
  output logic [63:0]  slot_age,
  output logic [15:0]  time_now
);
  assign {cal_rd_enable, cal_rd_addr, wr_valid, wr_ant, wr_addr, wr_data, row_valid, row_slot} = '0;
  assign {slot_complete_next, slot_bw40_next, slot_age_next, slot_complete, slot_open, slot_rows, slot_stamp, slot_age, time_now} = '0;
endmodule
