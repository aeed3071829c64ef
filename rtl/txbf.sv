// Proustite-TXBF top level

module txbf
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // Channel input
  input  logic         ch_valid,
  input  logic [95:0]  ch_row,
  input  logic [6:0]   ch_tone,
  input  logic [1:0]   ch_ant,
  input  logic [1:0]   ch_slot,

  // Steering output
  output logic         st_valid,
  input  logic         st_ready,
  output logic [79:0]  st_data,
  output logic         st_last,

  // Request and status
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_slot,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [1:0]   sts_slot,
  output logic [1:0]   sts_code,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets and test controls
  logic rst_clk_n;
  logic rst_pclk_n;
  logic test_enable;

  txbf_reset u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_clk_n)
  );

  txbf_reset u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pclk_n)
  );

  assign test_enable = scan_en | scan_mode;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Configuration and slot state
  logic [7:0]  slot_cfg;
  logic [15:0] age_limit;
  logic [15:0] tick_div;
  logic [3:0]  slot_complete;
  logic [3:0]  slot_open;
  logic [35:0] slot_rows;
  logic [63:0] slot_stamp;
  logic [63:0] slot_age;
  logic [15:0] time_now;
  logic [3:0]  slot_complete_next;
  logic [3:0]  slot_bw40_next;
  logic [63:0] slot_age_next;

  // Calibration memory ports
  logic        cal_enable;
  logic        cal_write;
  logic [8:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic [31:0] cal_rdata;
  logic        cal_rd_enable;
  logic [8:0]  cal_rd_addr;
  logic [31:0] cal_rd_data;

  // Store write and read
  logic        wr_valid;
  logic [1:0]  wr_ant;
  logic [8:0]  wr_addr;
  logic [95:0] wr_data;
  logic        row_valid;
  logic [1:0]  row_slot;
  logic        rd_valid;
  logic [8:0]  rd_addr;
  logic [1:0]  rd_lane;
  logic        wr_next_valid;
  logic [8:0]  wr_next_addr;

  // Tone path
  logic                  h_valid;
  logic [6:0]            h_tone;
  logic [1:0]            h_lane;
  logic [383:0]          h_data;
  logic [LANES-1:0]      g_valid;
  logic [6:0]            g_tone;
  logic [GRAM_W-1:0]     g_data;
  logic [LANES-1:0]      lane_credit;
  logic [LANES-1:0]      res_valid;
  logic [LANES*7-1:0]    res_tone;
  logic [LANES*RESULT_W-1:0] res_data;
  logic [LANES-1:0]      res_take;
  logic                  station_start;
  logic [6:0]            station_tones;
  logic                  station_done;

  // APB bridge
  logic        bridge_req;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  txbf_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_pclk_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_rst_n     (rst_clk_n),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_write  (bridge_write),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata)
  );

  txbf_regs #(.LANES(LANES)) u_regs (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .bridge_req         (bridge_req),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_write       (bridge_write),
    .bridge_ack         (bridge_ack),
    .bridge_rdata       (bridge_rdata),
    .cal_enable         (cal_enable),
    .cal_write          (cal_write),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata),
    .cal_rd_enable      (cal_rd_enable),
    .cal_rd_addr        (cal_rd_addr),
    .slot_cfg           (slot_cfg),
    .age_limit          (age_limit),
    .tick_div           (tick_div),
    .slot_complete      (slot_complete),
    .slot_open          (slot_open),
    .slot_rows          (slot_rows),
    .slot_stamp         (slot_stamp),
    .slot_age           (slot_age),
    .time_now           (time_now)
  );

  txbf_sram u_cal_mem (
    .clk       (clk),
    .p0_enable (cal_enable),
    .p0_write  (cal_write),
    .p0_addr   (cal_addr),
    .p0_wdata  (cal_wdata),
    .p0_rdata  (cal_rdata),
    .p1_enable (cal_rd_enable),
    .p1_addr   (cal_rd_addr),
    .p1_rdata  (cal_rd_data)
  );

  txbf_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .test_enable        (test_enable),
    .ch_valid           (ch_valid),
    .ch_row             (ch_row),
    .ch_tone            (ch_tone),
    .ch_ant             (ch_ant),
    .ch_slot            (ch_slot),
    .slot_cfg           (slot_cfg),
    .tick_div           (tick_div),
    .cal_rd_enable      (cal_rd_enable),
    .cal_rd_addr        (cal_rd_addr),
    .cal_rd_data        (cal_rd_data),
    .wr_valid           (wr_valid),
    .wr_ant             (wr_ant),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_next_valid      (wr_next_valid),
    .wr_next_addr       (wr_next_addr),
    .row_valid          (row_valid),
    .row_slot           (row_slot),
    .slot_complete_next (slot_complete_next),
    .slot_bw40_next     (slot_bw40_next),
    .slot_age_next      (slot_age_next),
    .slot_complete      (slot_complete),
    .slot_open          (slot_open),
    .slot_rows          (slot_rows),
    .slot_stamp         (slot_stamp),
    .slot_age           (slot_age),
    .time_now           (time_now)
  );

  txbf_store u_store (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .wr_valid (wr_valid),
    .wr_ant   (wr_ant),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_lane  (rd_lane),
    .h_valid  (h_valid),
    .h_tone   (h_tone),
    .h_lane   (h_lane),
    .h_data   (h_data)
  );

  txbf_request #(.LANES(LANES)) u_request (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_slot           (req_slot),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready),
    .sts_slot           (sts_slot),
    .sts_code           (sts_code),
    .age_limit          (age_limit),
    .slot_complete      (slot_complete),
    .slot_complete_next (slot_complete_next),
    .slot_bw40_next     (slot_bw40_next),
    .slot_age_next      (slot_age_next),
    .row_valid          (row_valid),
    .row_slot           (row_slot),
    .rd_valid           (rd_valid),
    .rd_addr            (rd_addr),
    .rd_lane            (rd_lane),
    .wr_next_valid      (wr_next_valid),
    .wr_next_addr       (wr_next_addr),
    .lane_credit        (lane_credit),
    .station_start      (station_start),
    .station_tones      (station_tones),
    .station_done       (station_done)
  );

  txbf_gram #(.LANES(LANES)) u_gram (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_enable (test_enable),
    .h_valid     (h_valid),
    .h_tone      (h_tone),
    .h_lane      (h_lane),
    .h_data      (h_data),
    .g_valid     (g_valid),
    .g_tone      (g_tone),
    .g_data      (g_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    txbf_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_clk_n),
      .test_enable (test_enable),
      .g_valid     (g_valid[lane]),
      .g_tone      (g_tone),
      .g_data      (g_data),
      .credit      (lane_credit[lane]),
      .res_valid   (res_valid[lane]),
      .res_tone    (res_tone[7*lane +: 7]),
      .res_data    (res_data[RESULT_W*lane +: RESULT_W]),
      .res_take    (res_take[lane])
    );
  end

  txbf_output #(.LANES(LANES)) u_output (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .test_enable   (test_enable),
    .station_start (station_start),
    .station_tones (station_tones),
    .res_valid     (res_valid),
    .res_tone      (res_tone),
    .res_data      (res_data),
    .res_take      (res_take),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .st_last       (st_last),
    .station_done  (station_done)
  );

endmodule
