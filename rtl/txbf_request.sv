// Request control and tone read sequencer

module txbf_request #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_slot,
  output logic             sts_valid,
  input  logic             sts_ready,
  output logic [1:0]       sts_slot,
  output logic [1:0]       sts_code,
  input  logic [15:0]      age_limit,
  input  logic [3:0]       slot_complete_next,
  input  logic [3:0]       slot_bw40_next,
  input  logic [63:0]      slot_age_next,
  input  logic             row_valid,
  input  logic [1:0]       row_slot,
  output logic             rd_valid,
  output logic [8:0]       rd_addr,
  output logic [1:0]       rd_lane,
  input  logic             rd_block,
  input  logic [LANES-1:0] lane_credit,
  output logic             station_start,
  output logic [6:0]       station_tones,
  input  logic             station_done
);
  assign {req_ready, sts_valid, sts_slot, sts_code, rd_valid, rd_addr, rd_lane, station_start, station_tones} = '0;
endmodule
