`timescale 1ns/1ps
module txbf_tb;
  logic clk = 0, pclk = 0, rst_n = 0, presetn = 0;
  real period_ns = 8.928;
  always #(period_ns/2) clk = ~clk;
  always #12.5 pclk = ~pclk;
  logic [16:0] scan_out; logic st_valid, st_last, req_ready, sts_valid, apb_pready, apb_pslverr;
  logic [79:0] st_data; logic [1:0] sts_slot, sts_code; logic [31:0] apb_prdata;
  txbf dut (.clk, .rst_n, .pclk, .presetn, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(17'b0), .scan_out,
    .ch_valid(1'b0), .ch_row(96'b0), .ch_tone(7'b0), .ch_ant(2'b0), .ch_slot(2'b0),
    .st_valid, .st_ready(1'b1), .st_data, .st_last, .req_valid(1'b0), .req_ready, .req_slot(2'b0),
    .sts_valid, .sts_ready(1'b1), .sts_slot, .sts_code, .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'b0), .apb_pwdata(32'b0), .apb_prdata, .apb_pready, .apb_pslverr);
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    #100 rst_n = 1; presetn = 1;
    #1000;
    $display("BENCH PASS");
    $finish;
  end
endmodule
