// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 8.928;
  localparam realtime PCLK_PERIOD = 25.0;
  localparam realtime PCLK_OFFSET = 3.1;
  localparam realtime RESET_TIME = 100.0;
  localparam realtime TIME_LIMIT = 500_000.0;
  localparam int SYNC_CYCLES = 2;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 5;
  localparam int READY_LOW_CYCLES = 16;
  localparam int STATION_LIMIT = 40_000;
  localparam int CAL_WORDS = 456;
  localparam int TONES_20 = 56;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] AGE_LIMIT = 12'h008;
  localparam logic [11:0] SLOT_CFG1 = 12'h014;
  localparam logic [11:0] SLOT_STATE1 = 12'h024;
  localparam logic [11:0] UNMAPPED = 12'h100;
  localparam logic [11:0] CAL = 12'h800;
  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] EMPTY = 2'd2;
  // Unit gain in Q14
  localparam logic [31:0] CAL_UNIT = 32'h4000_0000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         ch_valid = 1'b0;
  logic [95:0]  ch_row = '0;
  logic [6:0]   ch_tone = '0;
  logic [1:0]   ch_ant = '0;
  logic [1:0]   ch_slot = '0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [79:0]  st_data;
  logic         st_last;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_slot = '0;
  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [1:0]   sts_slot;
  logic [1:0]   sts_code;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  txbf dut (.*);

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Hold st_ready low through reset and a while after, then toggle it at random
  initial begin
    @(posedge rst_n);
    repeat (READY_LOW_CYCLES) @(negedge clk);
    forever begin
      st_ready = $urandom;
      @(negedge clk);
    end
  end

  // Results
  int passed = 0;
  int failed = 0;
  int clk_checked = 0;
  int pclk_checked = 0;
  int clk_unknown = 0;
  int pclk_unknown = 0;
  bit clk_watch = 1'b0;
  bit pclk_watch = 1'b0;

  task automatic result(string name, bit good, string detail);
    if (good) passed++;
    else failed++;
    $display("xcheck: %s %s (%s)", good ? "PASS" : "FAIL", name, detail);
  endtask

  // Watch the control outputs in every cycle, at the falling edge of their clock
  always @(negedge clk) begin
    if (clk_watch) begin
      clk_checked++;
      if ($isunknown({req_ready, sts_valid, sts_slot, sts_code, st_valid, st_last})
          || (st_valid === 1'b1 && $isunknown(st_data))) begin
        clk_unknown++;
        if (clk_unknown <= REPORT_LIMIT) begin
          $display("xcheck: at %0t req_ready %b sts_valid %b sts_slot %b sts_code %b st_valid %b st_last %b%s",
                   $realtime, req_ready, sts_valid, sts_slot, sts_code, st_valid, st_last,
                   st_valid === 1'b1 && $isunknown(st_data) ? " st_data unknown" : "");
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_watch) begin
      pclk_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        pclk_unknown++;
        if (pclk_unknown <= REPORT_LIMIT) begin
          $display("xcheck: at %0t apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Count the steering beats
  int beats = 0;
  int last_beat = 0;

  always @(posedge clk) begin
    if (st_valid === 1'b1 && st_ready === 1'b1) begin
      beats++;
      if (st_last === 1'b1) last_beat = beats;
      if (beats % 32 == 0) $display("xcheck: %0d steering beats at %0t", beats, $realtime);
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < WAIT_LIMIT);
    rdata = apb_prdata;
    error = apb_pready === 1'b1 ? apb_pslverr : 1'bx;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_check(string name, bit write, logic [11:0] address, logic [31:0] wdata, logic error_due,
                           logic [31:0] rdata_due);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, wdata, rdata, error);
    result(name, error === error_due && (write || error_due || rdata === rdata_due),
           $sformatf("apb_pslverr %b, apb_prdata %h", error, rdata));
  endtask

  // Channel rows of one slot, from the start row on
  task automatic send_rows(logic [1:0] slot, int rows);
    for (int row = 0; row < rows; row++) begin
      @(negedge clk);
      ch_valid = 1'b1;
      ch_row = {$urandom, $urandom, $urandom};
      ch_tone = 7'(row / 4);
      ch_ant = 2'(row % 4);
      ch_slot = slot;
    end
    @(negedge clk);
    ch_valid = 1'b0;
  endtask

  // Request a slot and take its status
  task automatic request(logic [1:0] slot, logic [1:0] code_due, int limit);
    int waits = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_slot = slot;
    do begin
      @(posedge clk);
      waits++;
    end while (req_ready !== 1'b1 && waits < WAIT_LIMIT);
    @(negedge clk);
    req_valid = 1'b0;
    sts_ready = 1'b1;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (sts_valid !== 1'b1 && waits < limit);
    result($sformatf("request of slot %0d", slot), sts_valid === 1'b1 && sts_slot === slot && sts_code === code_due,
           $sformatf("sts_valid %b sts_slot %b sts_code %b after %0d cycles", sts_valid, sts_slot, sts_code, waits));
    @(negedge clk);
    sts_ready = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: every register and memory starts unknown, both resets low");

    // Release both resets, then watch after each synchronizer
    #(RESET_TIME);
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
        repeat (SYNC_CYCLES) @(posedge pclk);
        pclk_watch = 1'b1;
        $display("xcheck: presetn released, pclk outputs watched from %0t", $realtime);
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
        repeat (SYNC_CYCLES) @(posedge clk);
        clk_watch = 1'b1;
        $display("xcheck: rst_n released, clk outputs watched from %0t", $realtime);
      end
    join

    // Registers over APB
    apb_check("read of ID", 1'b0, ID, '0, 1'b0, 32'h54584246);
    apb_check("write of AGE_LIMIT", 1'b1, AGE_LIMIT, 32'h0000_0123, 1'b0, '0);
    apb_check("read of AGE_LIMIT", 1'b0, AGE_LIMIT, '0, 1'b0, 32'h0000_0123);
    apb_check("write of SLOT_CFG[1]", 1'b1, SLOT_CFG1, 32'h0000_0000, 1'b0, '0);
    apb_check("read of an unmapped address", 1'b0, UNMAPPED, '0, 1'b1, '0);

    // An open sounding and an empty slot, both refused as EMPTY
    send_rows(2'd1, 8);
    request(2'd1, EMPTY, WAIT_LIMIT);
    request(2'd3, EMPTY, WAIT_LIMIT);
    apb_check("read of SLOT_STATE[1]", 1'b0, SLOT_STATE1, '0, 1'b0, 32'h0000_0208);

    // Load the calibration table, since the memory starts unknown
    begin
      automatic int errors = 0;
      for (int word = 0; word < CAL_WORDS; word++) begin
        logic [31:0] unused;
        logic error;
        apb_access(1'b1, CAL + 12'(4 * word), CAL_UNIT, unused, error);
        if (error !== 1'b0) errors++;
        if (word % 128 == 127) $display("xcheck: %0d calibration words written at %0t", word + 1, $realtime);
      end
      result("calibration load", errors == 0, $sformatf("%0d words, %0d errors", CAL_WORDS, errors));
    end

    // Sound slot 1 at 20 MHz and serve it
    send_rows(2'd1, 4 * TONES_20);
    $display("xcheck: sounding of slot 1 sent at %0t", $realtime);
    request(2'd1, DONE, STATION_LIMIT);
    result("steering beats", beats == 4 * TONES_20 && last_beat == beats,
           $sformatf("%0d beats, st_last on beat %0d", beats, last_beat));
    repeat (20) @(posedge clk);

    // Report
    result("clk control outputs known", clk_checked > 0 && clk_unknown == 0,
           $sformatf("%0d cycles, %0d with an unknown output", clk_checked, clk_unknown));
    result("pclk control outputs known", pclk_checked > 0 && pclk_unknown == 0,
           $sformatf("%0d cycles, %0d with an unknown output", pclk_checked, pclk_unknown));
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "xcheck: %0d checks failed", failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "xcheck: no end after %0t", $realtime);
  end

endmodule
