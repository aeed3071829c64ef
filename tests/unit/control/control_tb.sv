// Control unit testbench

`timescale 1ns/1ps

module control_tb;
  import txbf_pkg::*;

  localparam int LANES = 3;
  localparam int SLOTS = 4;
  localparam int CREDITS = 3;
  localparam int CAL_WORDS = 512;
  localparam int WATCHDOG = 400000;
  localparam int CUT = 9;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.464 clk = ~clk;

  // Registers held by the bench
  logic [7:0]  slot_cfg = '0;
  logic [15:0] tick_div = '0;
  logic [15:0] age_limit = '0;

  // Channel input
  logic        ch_valid = 1'b0;
  logic [95:0] ch_row = '0;
  logic [6:0]  ch_tone = '0;
  logic [1:0]  ch_ant = '0;
  logic [1:0]  ch_slot = '0;

  // Calibration memory, loaded through port 0
  logic        cal_enable = 1'b0;
  logic        cal_write = 1'b0;
  logic [8:0]  cal_addr = '0;
  logic [31:0] cal_wdata = '0;
  logic [31:0] cal_rdata;
  logic        cal_rd_enable;
  logic [8:0]  cal_rd_addr;
  logic [31:0] cal_rd_data;

  // Ingest outputs
  logic        wr_valid;
  logic [1:0]  wr_ant;
  logic [8:0]  wr_addr;
  logic [95:0] wr_data;
  logic        row_valid;
  logic [1:0]  row_slot;
  logic [3:0]  slot_complete_next;
  logic [3:0]  slot_bw40_next;
  logic [63:0] slot_age_next;
  logic [3:0]  slot_complete;
  logic [3:0]  slot_open;
  logic [35:0] slot_rows;
  logic [63:0] slot_stamp;
  logic [63:0] slot_age;
  logic [15:0] time_now;

  // Store
  logic         rd_valid;
  logic [8:0]   rd_addr;
  logic [1:0]   rd_lane;
  logic         wr_next_valid;
  logic [8:0]   wr_next_addr;
  logic         h_valid;
  logic [6:0]   h_tone;
  logic [1:0]   h_lane;
  logic [383:0] h_data;

  // Request and status
  logic             req_valid = 1'b0;
  logic             req_ready;
  logic [1:0]       req_slot = '0;
  logic             sts_valid;
  logic             sts_ready = 1'b1;
  logic [1:0]       sts_slot;
  logic [1:0]       sts_code;
  logic [LANES-1:0] lane_credit = '0;
  logic             station_start;
  logic [6:0]       station_tones;
  logic             station_done = 1'b0;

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
    .rst_n              (rst_n),
    .test_enable        (1'b0),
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
    .rst_n    (rst_n),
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
    .rst_n              (rst_n),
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

  // Quiet the macro models, which print every access
  defparam u_cal_mem.macro.VERBOSE = 0;
  defparam u_store.mem[0].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[1].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[2].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[3].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[4].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[5].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[6].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[7].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[8].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[9].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[10].u_sram.macro.VERBOSE = 0;
  defparam u_store.mem[11].u_sram.macro.VERBOSE = 0;

  // Errors and the edge count: the cycle after edge e has edge_count == e
  int    errors = 0;
  string test_name = "";
  int    edge_count = 0;
  bit    in_reset = 1'b1;
  bit    started = 1'b0;

  function automatic void fail(string message);
    $display("ERROR %0s: cycle %0d: %0s", test_name, edge_count, message);
    errors++;
  endfunction

  // Expected ingest writes, by the cycle in which wr_valid shows them
  bit          write_expected [int];
  logic [95:0] write_data [int];
  logic [8:0]  write_addr [int];
  logic [1:0]  write_ant [int];

  // Shadow of the store and expected tones to the Gram unit
  logic [383:0] shadow [512];
  logic [383:0] tone_data [int];
  logic [6:0]   tone_number [int];
  logic [1:0]   tone_lane [int];

  // Request under test
  bit         request_pending = 1'b0;
  bit         request_active = 1'b0;
  int         request_slot;
  int         request_code;
  int         request_tones;
  int         request_first;
  int         request_last;
  int         request_wait;
  int         raise_edge;
  int         accept_edge;
  int         reads;
  int         last_read_edge;
  int         credits_back;
  int         done_edge;
  bit         done_sent;
  logic       held_valid = 1'b0;
  logic [1:0] held_code;
  logic [1:0] held_slot;

  // Lane model
  int lane_latency = 6;
  int outstanding [LANES];
  int returns [LANES][$];
  bit stalled = 1'b0;
  int status_delay = 0;
  int status_wait = 0;

  function automatic bit served(int code);
    return code == int'(STS_DONE) || code == int'(STS_OVERWRITTEN);
  endfunction

  // Edge events
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // Credits sampled at this edge
    for (int l = 0; l < LANES; l++) begin
      if (lane_credit[l]) begin
        outstanding[l]--;
        if (request_active) begin
          credits_back++;
        end
      end
    end

    // Tone read sampled at this edge
    if (rd_valid) begin
      if (!request_active || !served(request_code) && request_code != CUT) begin
        fail("read without a served request");
      end else begin
        if (int'(rd_addr[8:7]) != request_slot) begin
          fail($sformatf("read of slot %0d", rd_addr[8:7]));
        end
        if (reads == 0) begin
          $display("  first read at R+%0d", edge_count - accept_edge);
        end
        if (int'(rd_addr[6:0]) != reads) begin
          fail($sformatf("read of tone %0d, expected %0d", rd_addr[6:0], reads));
        end
        if (int'(rd_lane) != reads % LANES) begin
          fail($sformatf("tone %0d to lane %0d", reads, rd_lane));
        end
        if (reads == 0) begin
          if (edge_count - accept_edge < 7) begin
            fail($sformatf("first read at R+%0d", edge_count - accept_edge));
          end
          if (request_first != 0 && edge_count - accept_edge != request_first) begin
            fail($sformatf("first read at R+%0d, expected R+%0d", edge_count - accept_edge, request_first));
          end
        end else if (edge_count - last_read_edge < 4) begin
          fail($sformatf("reads %0d cycles apart", edge_count - last_read_edge));
        end
        if (reads == request_tones - 1 && request_last != 0 && edge_count - accept_edge != request_last) begin
          fail($sformatf("last read at R+%0d, expected R+%0d", edge_count - accept_edge, request_last));
        end
        reads++;
        last_read_edge = edge_count;
      end
      outstanding[rd_lane]++;
      if (outstanding[rd_lane] > CREDITS) begin
        fail($sformatf("lane %0d holds %0d tones", rd_lane, outstanding[rd_lane]));
      end
      if (outstanding[rd_lane] == CREDITS) begin
        stalled = 1'b1;
      end
      returns[rd_lane].push_back(edge_count + lane_latency);
      tone_data[edge_count + 2] = shadow[rd_addr];
      tone_number[edge_count + 2] = rd_addr[6:0];
      tone_lane[edge_count + 2] = rd_lane;
    end

    // Store write sampled at this edge
    if (wr_valid) begin
      if (rd_valid && wr_addr == rd_addr) begin
        fail("write and read of one address at one edge");
      end
      shadow[wr_addr][96 * wr_ant +: 96] = wr_data;
    end

    // Request accepted at this edge
    if (req_valid && req_ready) begin
      if (!request_pending) begin
        fail("request accepted twice");
      end
      if (edge_count - raise_edge - 1 != request_wait) begin
        fail($sformatf("request waited %0d cycles, expected %0d", edge_count - raise_edge - 1, request_wait));
      end
      $display("request for slot %0d accepted at cycle %0d after %0d waiting", request_slot, edge_count, edge_count - raise_edge - 1);
      request_pending = 1'b0;
      request_active = 1'b1;
      accept_edge = edge_count;
      reads = 0;
      credits_back = 0;
      done_sent = 1'b0;
      stalled = 1'b0;
      req_valid <= 1'b0;
    end

    // Status accepted at this edge
    if (sts_valid && sts_ready) begin
      $display("  status %0d for slot %0d at R+%0d, %0d tones read, last at R+%0d", sts_code, sts_slot, edge_count - accept_edge, reads, reads != 0 ? last_read_edge - accept_edge : 0);
      if (!request_active) begin
        fail("status without a request");
      end else if (request_code != CUT) begin
        if (int'(sts_code) != request_code) begin
          fail($sformatf("status %0d, expected %0d", sts_code, request_code));
        end
        if (int'(sts_slot) != request_slot) begin
          fail($sformatf("status for slot %0d, expected %0d", sts_slot, request_slot));
        end
        if (reads != request_tones) begin
          fail($sformatf("%0d tones read, expected %0d", reads, request_tones));
        end
      end
      request_active = 1'b0;
    end

    // Lane credits returned in the coming cycle
    for (int l = 0; l < LANES; l++) begin
      lane_credit[l] <= 1'b0;
      if (returns[l].size() != 0 && returns[l][0] <= edge_count) begin
        void'(returns[l].pop_front());
        lane_credit[l] <= 1'b1;
      end
    end

    // Station done once every tone has come back
    station_done <= 1'b0;
    if (request_active && served(request_code) && !done_sent && reads == request_tones && credits_back == request_tones) begin
      done_edge = edge_count + 3;
      done_sent = 1'b1;
    end
    if (request_active && done_sent && edge_count == done_edge) begin
      station_done <= 1'b1;
    end

    // Status held back for a number of cycles
    if (sts_valid && !sts_ready) begin
      status_wait++;
      if (status_wait >= status_delay) begin
        sts_ready <= 1'b1;
      end
    end

    if (edge_count > WATCHDOG) begin
      fail("watchdog");
      $display("TEST FAIL %0s", test_name);
      $finish;
    end
  end

  // Checks between edges
  always @(negedge clk) begin
    if (started) begin
      // Control outputs are known
      if ($isunknown({req_ready, sts_valid, rd_valid, wr_valid, h_valid, station_start, cal_rd_enable, row_valid, wr_next_valid})) begin
        fail("unknown control output");
      end
      if (sts_valid && $isunknown({sts_code, sts_slot})) begin
        fail("unknown status");
      end

      // Everything low in reset
      if (in_reset && (req_ready || sts_valid || rd_valid || wr_valid || h_valid || station_start || cal_rd_enable || row_valid)) begin
        fail("output high in reset");
      end

      // Ingest writes
      if (write_expected.exists(edge_count)) begin
        if (wr_valid !== write_expected[edge_count]) begin
          fail($sformatf("wr_valid %b, expected %b", wr_valid, write_expected[edge_count]));
        end else if (wr_valid) begin
          if (wr_data !== write_data[edge_count]) begin
            fail($sformatf("wr_data %h, expected %h", wr_data, write_data[edge_count]));
          end
          if (wr_addr !== write_addr[edge_count] || wr_ant !== write_ant[edge_count]) begin
            fail($sformatf("write to %h antenna %0d, expected %h antenna %0d", wr_addr, wr_ant, write_addr[edge_count], write_ant[edge_count]));
          end
        end
        write_expected.delete(edge_count);
      end else if (wr_valid) begin
        fail("unexpected write");
      end

      // Tones to the Gram unit
      if (tone_data.exists(edge_count)) begin
        if (!h_valid) begin
          fail("h_valid missing");
        end else if (h_data !== tone_data[edge_count] || h_tone !== tone_number[edge_count] || h_lane !== tone_lane[edge_count]) begin
          fail($sformatf("tone %0d lane %0d data differs", h_tone, h_lane));
        end
        tone_data.delete(edge_count);
      end else if (h_valid) begin
        fail("unexpected h_valid");
      end

      // Request timing
      if (request_active && request_code != CUT) begin
        if (edge_count == accept_edge && (req_ready || sts_valid || station_start)) begin
          fail("outputs at the acceptance edge");
        end
        if (edge_count == accept_edge + 1) begin
          if (served(request_code)) begin
            if (!station_start || int'(station_tones) != request_tones || sts_valid) begin
              fail($sformatf("station_start %b with %0d tones at R+1", station_start, station_tones));
            end
          end else if (!sts_valid || int'(sts_code) != request_code || int'(sts_slot) != request_slot || station_start) begin
            fail($sformatf("status %b code %0d at R+1, expected code %0d", sts_valid, sts_code, request_code));
          end
        end else if (station_start) begin
          fail("station_start outside R+1");
        end
        if (req_ready) begin
          fail("req_ready while a request is in progress");
        end
        if (sts_valid && held_valid && (sts_code !== held_code || sts_slot !== held_slot)) begin
          fail("status changed while held");
        end
        held_valid = sts_valid && !sts_ready;
        held_code = sts_code;
        held_slot = sts_slot;
      end else if (station_start && !(request_active && request_code == CUT)) begin
        fail("station_start without a request");
      end
    end
  end

  // Script
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drain();
    int idle_cycles;
    idle_cycles = 0;
    while (idle_cycles < 12 || request_pending || request_active || write_expected.size() != 0 || tone_data.size() != 0) begin
      next_cycle();
      idle_cycles++;
    end
    for (int l = 0; l < LANES; l++) begin
      while (returns[l].size() != 0) begin
        next_cycle();
      end
    end
    next_cycle();
  endtask

  task automatic check(string item, int slot, int value);
    int actual;
    case (item)
      "complete": actual = slot_complete[slot];
      "open": actual = slot_open[slot];
      "rows": actual = slot_rows[9 * slot +: 9];
      "age": actual = slot_age[16 * slot +: 16];
      "stalled": actual = stalled;
      default: begin
        fail($sformatf("unknown check %0s", item));
        actual = value;
      end
    endcase
    if (actual != value) begin
      fail($sformatf("%0s of slot %0d is %0d, expected %0d", item, slot, actual, value));
    end
  endtask

  initial begin
    string       script_path;
    string       table_path;
    string       line;
    string       command;
    int          file;
    int          fields;
    int          slot;
    int          tone;
    int          antenna;
    int          flag;
    int          value;
    int          count;
    logic [95:0] row;
    logic [95:0] expected;
    logic [31:0] table_words [CAL_WORDS];

    if (!$value$plusargs("script=%s", script_path) || !$value$plusargs("table=%s", table_path)) begin
      $display("ERROR: +script= and +table= are needed");
      $display("TEST FAIL");
      $finish;
    end
    test_name = script_path;
    $readmemh(table_path, table_words);

    // Load the calibration table while in reset
    repeat (2) next_cycle();
    started = 1'b1;
    for (int address = 0; address < CAL_WORDS; address++) begin
      if ($isunknown(table_words[address])) begin
        fail($sformatf("calibration table word %0d missing", address));
      end
      cal_enable = 1'b1;
      cal_write = 1'b1;
      cal_addr = 9'(address);
      cal_wdata = table_words[address];
      next_cycle();
    end
    cal_enable = 1'b0;
    cal_write = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("calibration table loaded, reset released at cycle %0d", edge_count);

    file = $fopen(script_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %0s", script_path);
      $display("TEST FAIL");
      $finish;
    end

    forever begin
      if ($fgets(line, file) == 0) begin
        fail("script ends without end");
        break;
      end
      fields = $sscanf(line, "%s", command);
      if (fields != 1) begin
        continue;
      end

      if (command == "end") begin
        break;
      end else if (command == "cfg") begin
        fields = $sscanf(line, "cfg %h %d %d", slot_cfg, tick_div, age_limit);
        if (fields != 3) fail({"bad line: ", line});
      end else if (command == "row") begin
        fields = $sscanf(line, "row %d %d %d %h %d %h", slot, tone, antenna, row, flag, expected);
        if (fields != 6) fail({"bad line: ", line});
        ch_valid = 1'b1;
        ch_slot = 2'(slot);
        ch_tone = 7'(tone);
        ch_ant = 2'(antenna);
        ch_row = row;
        write_expected[edge_count + 6] = flag[0];
        write_data[edge_count + 6] = expected;
        write_addr[edge_count + 6] = {2'(slot), 7'(tone)};
        write_ant[edge_count + 6] = 2'(antenna);
        next_cycle();
        ch_valid = 1'b0;
      end else if (command == "idle") begin
        fields = $sscanf(line, "idle %d", count);
        if (fields != 1) fail({"bad line: ", line});
        repeat (count) next_cycle();
      end else if (command == "drain") begin
        drain();
      end else if (command == "reset") begin
        fields = $sscanf(line, "reset %d", count);
        if (fields != 1) fail({"bad line: ", line});
        $display("reset for %0d cycles at cycle %0d", count, edge_count);
        rst_n = 1'b0;
        in_reset = 1'b1;
        request_pending = 1'b0;
        request_active = 1'b0;
        req_valid = 1'b0;
        tone_data.delete();
        tone_number.delete();
        tone_lane.delete();
        for (int l = 0; l < LANES; l++) begin
          outstanding[l] = 0;
          returns[l].delete();
        end
        // Rows while in reset are dropped, start rows included
        for (int cycle = 0; cycle < count; cycle++) begin
          ch_valid = 1'b1;
          ch_slot = 2'(cycle);
          ch_tone = '0;
          ch_ant = '0;
          next_cycle();
        end
        ch_valid = 1'b0;
        rst_n = 1'b1;
        in_reset = 1'b0;
      end else if (command == "request") begin
        fields = $sscanf(line, "request %d %d %d %d %d %d", request_slot, request_code, request_tones, request_first, request_last, request_wait);
        if (fields != 6) fail({"bad line: ", line});
        request_pending = 1'b1;
        raise_edge = edge_count;
        req_valid = 1'b1;
        req_slot = 2'(request_slot);
      end else if (command == "check") begin
        string item;
        fields = $sscanf(line, "check %s %d %d", item, slot, value);
        if (fields != 3) fail({"bad line: ", line});
        check(item, slot, value);
      end else if (command == "latency") begin
        fields = $sscanf(line, "latency %d", lane_latency);
        if (fields != 1) fail({"bad line: ", line});
      end else if (command == "status_delay") begin
        fields = $sscanf(line, "status_delay %d", status_delay);
        if (fields != 1) fail({"bad line: ", line});
        status_wait = 0;
        sts_ready = 1'b0;
      end else begin
        fail({"unknown command: ", line});
      end
    end

    drain();
    if (request_pending || request_active) begin
      fail("request still open at the end");
    end
    $display("%0s: %0d cycles, %0d errors", test_name, edge_count, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
