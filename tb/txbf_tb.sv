// Proustite-TXBF top-level testbench

`timescale 1ns/1ps

module txbf_tb;

  // Status codes
  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] STALE = 2'd1;
  localparam logic [1:0] EMPTY = 2'd2;
  localparam logic [1:0] OVERWRITTEN = 2'd3;

  // Stimulus event codes
  localparam logic [3:0] EVENT_ROW = 4'h1;
  localparam logic [3:0] EVENT_IDLE = 4'h2;
  localparam logic [3:0] EVENT_CAL = 4'h3;
  localparam logic [3:0] EVENT_CFG = 4'h4;
  localparam logic [3:0] EVENT_REG = 4'h5;
  localparam logic [3:0] EVENT_REQ = 4'h6;
  localparam logic [3:0] EVENT_SYNC = 4'h7;
  localparam logic [3:0] EVENT_RESET = 4'h8;
  localparam logic [3:0] EVENT_PRESET = 4'h9;
  localparam logic [3:0] EVENT_READY = 4'hA;
  localparam logic [3:0] EVENT_END = 4'hF;

  // Case file sizes
  localparam int CAL_LINES = 512;
  localparam int STIM_LINES = 4096;
  localparam int BEAT_LINES = 2048;
  localparam int STATUS_LINES = 64;

  // Register map
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h000;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h010;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_CAL = 12'h800;

  // Limits
  localparam int STATION_LIMIT = 18300;
  localparam int ERROR_LIMIT = 20;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int REQUEST_WAIT_LIMIT = 200000;
  localparam int DRAIN_CYCLES = 300;
  localparam real PCLK_PERIOD_NS = 25.0;

  // pclk starts at an odd offset so that its edges drift against clk
  localparam real PCLK_OFFSET_NS = 3.141;

  // Clocks and resets
  real clk_period_ns = 8.928;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;
  realtime clk_fall_time = -1.0;
  realtime pclk_fall_time = -1.0;

  // Block ports
  logic         ch_valid = 1'b0;
  logic [95:0]  ch_row = '0;
  logic [6:0]   ch_tone = '0;
  logic [1:0]   ch_ant = '0;
  logic [1:0]   ch_slot = '0;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [79:0]  st_data;
  logic         st_last;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_slot = '0;
  logic         sts_valid;
  logic         sts_ready = 1'b1;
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
  logic [16:0]  scan_out;

  txbf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (17'b0),
    .scan_out    (scan_out),
    .ch_valid    (ch_valid),
    .ch_row      (ch_row),
    .ch_tone     (ch_tone),
    .ch_ant      (ch_ant),
    .ch_slot     (ch_slot),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .st_last     (st_last),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_slot    (req_slot),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_slot    (sts_slot),
    .sts_code    (sts_code),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Run state
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  longint watchdog_cycles = 400000;
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s%s%s at cycle %0d (%0.1f ns): %s", test_name, case_name == "" ? "" : "/",
             case_name, cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  // Random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      clk_fall_time = $realtime;
    end
  endtask

  task automatic run_pclk();
    #(PCLK_OFFSET_NS);
    forever begin
      pcycle++;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      pclk_fall_time = $realtime;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  // Move to a falling edge unless the process already stands on one
  task automatic clk_fall();
    if ($realtime != clk_fall_time) @(negedge clk);
  endtask

  task automatic pclk_fall();
    if ($realtime != pclk_fall_time) @(negedge pclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Steering output and status expectations

  typedef struct packed {
    logic        cut;
    logic        last;
    logic [6:0]  tone;
    logic [1:0]  column;
    logic [79:0] data;
  } beat_t;

  typedef struct packed {
    logic [1:0]  slot;
    logic [1:0]  code;
    logic [15:0] beats;
  } status_t;

  beat_t beat_queue[$];
  status_t status_queue[$];
  int beats_since_status = 0;
  int beats_accepted = 0;
  int statuses_accepted = 0;
  int requests_open = 0;
  longint request_edge = 0;
  longint last_beat_edge = 0;

  // Accept one outstanding request's status before the next is accepted
  bit request_outstanding = 1'b0;

  function automatic string code_name(logic [1:0] code);
    case (code)
      DONE: return "DONE";
      STALE: return "STALE";
      EMPTY: return "EMPTY";
      default: return "OVERWRITTEN";
    endcase
  endfunction

  function automatic string beat_text(logic [79:0] data);
    string text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" (%0d,%0d)", $signed(data[20 * k + 10 +: 10]), $signed(data[20 * k +: 10]))};
    end
    return text;
  endfunction

  function automatic void check_beat();
    beat_t expected;
    beats_accepted++;
    beats_since_status++;
    if (st_last) last_beat_edge = cycle;
    if (beat_queue.size() == 0) begin
      fail($sformatf("beat with no expected beat left: st_last %b st_data%s", st_last, beat_text(st_data)));
      return;
    end
    expected = beat_queue.pop_front();
    if (st_data !== expected.data || st_last !== expected.last) begin
      fail($sformatf("tone %0d column %0d: st_last %b st_data%s, expected st_last %b st_data%s",
                     expected.tone, expected.column, st_last, beat_text(st_data), expected.last,
                     beat_text(expected.data)));
    end
  endfunction

  function automatic void check_status();
    status_t expected;
    statuses_accepted++;
    if (requests_open > 0) requests_open--;
    if (status_queue.size() == 0) begin
      fail($sformatf("status with none expected: slot %0d %s after %0d beats", sts_slot,
                     code_name(sts_code), beats_since_status));
    end else begin
      expected = status_queue.pop_front();
      if (sts_slot !== expected.slot || sts_code !== expected.code || beats_since_status != expected.beats) begin
        fail($sformatf("status slot %0d %s after %0d beats, expected slot %0d %s after %0d beats",
                       sts_slot, code_name(sts_code), beats_since_status, expected.slot,
                       code_name(expected.code), expected.beats));
      end
    end
    beats_since_status = 0;
  endfunction

  // A reset cuts every request in flight; their remaining beats are skipped
  function automatic void cut_requests();
    while (beat_queue.size() > 0 && beat_queue[0].cut) void'(beat_queue.pop_front());
    requests_open = 0;
    beats_since_status = 0;
    request_outstanding = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Port checks in the clk domain

  bit st_waiting = 1'b0;
  logic [80:0] st_held = '0;
  bit sts_waiting = 1'b0;
  logic [3:0] sts_held = '0;

  function automatic void check_clk_ports();
    if ($isunknown({st_valid, req_ready, sts_valid})) begin
      fail($sformatf("unknown control output: st_valid %b req_ready %b sts_valid %b", st_valid, req_ready,
                     sts_valid));
    end
    if (!rst_n) begin
      if (req_ready || sts_valid || st_valid) begin
        fail($sformatf("rst_n low but req_ready %b sts_valid %b st_valid %b", req_ready, sts_valid, st_valid));
      end
      st_waiting = 1'b0;
      sts_waiting = 1'b0;
      return;
    end
    if (st_valid && $isunknown({st_last, st_data})) begin
      fail($sformatf("st_valid with unknown st_last %b or st_data %h", st_last, st_data));
    end
    if (sts_valid && $isunknown({sts_slot, sts_code})) begin
      fail($sformatf("sts_valid with unknown sts_slot %b or sts_code %b", sts_slot, sts_code));
    end

    // Hold a stalled beat and a stalled status
    if (st_waiting) begin
      assert (st_valid && {st_last, st_data} == st_held)
      else fail($sformatf("stalled beat changed: st_valid %b st_last %b st_data %h, held st_last %b st_data %h",
                          st_valid, st_last, st_data, st_held[80], st_held[79:0]));
    end
    st_waiting = st_valid && !st_ready;
    st_held = {st_last, st_data};
    if (sts_waiting) begin
      assert (sts_valid && {sts_slot, sts_code} == sts_held)
      else fail($sformatf("stalled status changed: sts_valid %b slot %0d code %0d, held slot %0d code %0d",
                          sts_valid, sts_slot, sts_code, sts_held[3:2], sts_held[1:0]));
    end
    sts_waiting = sts_valid && !sts_ready;
    sts_held = {sts_slot, sts_code};

    // No request accepted while a status is owed
    if (request_outstanding) begin
      assert (!req_ready)
      else fail("req_ready high before the status of the previous request was accepted");
    end
    if (sts_valid && sts_ready) begin
      check_status();
      request_outstanding = 1'b0;
    end
    if (req_valid && req_ready) begin
      request_outstanding = 1'b1;
      requests_open++;
      request_edge = cycle;
    end
    if (st_valid && st_ready) check_beat();
  endfunction

  always @(posedge clk) begin
    if (checks_on) check_clk_ports();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Port checks in the pclk domain

  always @(posedge pclk) begin
    if (checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("unknown APB output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
      if (!presetn && apb_pready) fail("apb_pready high while presetn is low");
      assert (!apb_pready || (apb_psel && apb_penable))
      else fail($sformatf("apb_pready outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
      assert (!apb_pslverr || (apb_psel && apb_penable))
      else fail($sformatf("apb_pslverr outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
    end
  end

  // ------------------------------------------------------------------
  // Ready patterns

  // st_ready follows the case's pattern, and the seeded runs thin it and sts_ready at random
  int ready_high = 1;
  int ready_low = 0;
  int ready_phase = 0;
  int st_ready_percent = 100;
  int sts_ready_percent = 100;
  bit sts_hold = 1'b0;

  always @(negedge clk) begin
    bit pattern;
    pattern = ready_low == 0 || ready_phase < ready_high;
    ready_phase = ready_phase + 1 >= ready_high + ready_low ? 0 : ready_phase + 1;
    st_ready = pattern && (st_ready_percent >= 100 || random_below(100) < st_ready_percent);
    sts_ready = !sts_hold && (sts_ready_percent >= 100 || random_below(100) < sts_ready_percent);
  end

  function automatic void set_ready(int high, int low);
    ready_high = high;
    ready_low = low;
    ready_phase = 0;
  endfunction

  // ------------------------------------------------------------------
  // Channel input and requests

  task automatic drive_idle();
    ch_valid = 1'b0;
    ch_row = {random_word(), random_word(), random_word()};
    ch_tone = 7'(random_word());
    ch_ant = 2'(random_word());
    ch_slot = 2'(random_word());
  endtask

  // Offer a request from the current falling edge until an edge accepts it
  task automatic request(logic [1:0] slot);
    int waited = 0;
    clk_fall();
    req_valid = 1'b1;
    req_slot = slot;
    forever begin
      @(posedge clk);
      if (rst_n && req_ready === 1'b1) break;
      waited++;
      if (waited > REQUEST_WAIT_LIMIT) begin
        fail($sformatf("request for slot %0d not accepted in %0d cycles", slot, waited));
        break;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_slot = 2'(random_word());
  endtask

  task automatic wait_req_ready(string what);
    int waited = 0;
    clk_fall();
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > REQUEST_WAIT_LIMIT) begin
        fail($sformatf("req_ready stayed low %0d cycles %s", waited, what));
        return;
      end
    end
  endtask

  // Wait for the status of every accepted request
  task automatic sync_statuses(string what);
    int waited = 0;
    clk_fall();
    while (requests_open > 0) begin
      @(negedge clk);
      waited++;
      if (waited > REQUEST_WAIT_LIMIT) begin
        fail($sformatf("no status in %0d cycles %s (%0d beats since the last status)", waited, what,
                       beats_since_status));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // APB master

  typedef enum int {APB_OK, APB_ERROR, APB_CUT} apb_result_t;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_t result);
    int waits = 0;
    rdata = '0;
    result = APB_CUT;
    pclk_fall();
    if (!presetn) return;

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_release();
      return;
    end

    // Access phase until apb_pready
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_release();
        return;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address,
                       waits));
        @(negedge pclk);
        apb_release();
        return;
      end
    end
    rdata = apb_prdata;
    result = apb_pslverr ? APB_ERROR : APB_OK;
    if (!write && !apb_pslverr && $isunknown(apb_prdata)) begin
      fail($sformatf("APB read of 0x%03h returned unknown bits %h", address, apb_prdata));
    end
    @(negedge pclk);
    apb_release();
  endtask

  function automatic void apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    apb_result_t result;
    apb_access(1'b1, address, data, unused, result);
    if (result != APB_OK) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h (%s) ended with %s", data, address, what, result.name()));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input string what);
    apb_result_t result;
    apb_access(1'b0, address, '0, data, result);
    if (result != APB_OK) begin
      fail($sformatf("APB read of 0x%03h (%s) ended with %s", address, what, result.name()));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data, what);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_rst_n(int cycles);
    clk_fall();
    rst_n = 1'b0;
    cut_requests();
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // presetn moves a nanosecond after a falling edge of pclk, clear of both edges
  task automatic pulse_presetn(int cycles);
    @(negedge pclk);
    #1.0;
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic reset_both();
    clk_fall();
    rst_n = 1'b0;
    #1.0;
    presetn = 1'b0;
    cut_requests();
    beat_queue.delete();
    status_queue.delete();
    wait_cycles(8);
    rst_n = 1'b1;
    @(negedge pclk);
    #1.0;
    presetn = 1'b1;
    wait_cycles(4);
    checks_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Case files

  logic [31:0]  case_cal [CAL_LINES];
  logic [127:0] case_stim [STIM_LINES];
  int           case_stim_count;

  // Read one file of hex words, every line exactly `digits` wide after the header comment
  task automatic read_hex(string path, int digits, int limit, bit exact, output logic [127:0] words[$]);
    int file;
    int line_number = 0;
    string line;
    logic [127:0] value;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() != digits) begin
        fail($sformatf("%s line %0d: %0d characters, expected %0d hex digits", path, line_number, line.len(),
                       digits));
        finish_bench();
      end
      for (int i = 0; i < line.len(); i++) begin
        byte character = line[i];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) begin
          fail($sformatf("%s line %0d: not a hex word: %s", path, line_number, line));
          finish_bench();
        end
      end
      void'($sscanf(line, "%h", value));
      words.push_back(value);
      if (words.size() > limit) begin
        fail($sformatf("%s: more than %0d words", path, limit));
        finish_bench();
      end
    end
    $fclose(file);
    if (exact && words.size() != limit) begin
      fail($sformatf("%s: %0d words, expected %0d", path, words.size(), limit));
      finish_bench();
    end
  endtask

  task automatic load_case(string name);
    logic [127:0] words[$];
    string folder = {case_folder, "/", name, "/"};
    bit ended;
    case_name = name;
    $display("case %s: reading %s", name, folder);

    read_hex({folder, "cal.hex"}, 8, CAL_LINES, 1'b1, words);
    foreach (words[i]) case_cal[i] = words[i][31:0];

    read_hex({folder, "stim.hex"}, 32, STIM_LINES, 1'b0, words);
    case_stim_count = 0;
    ended = 1'b0;
    foreach (words[i]) begin
      case_stim[i] = words[i];
      if (!ended) case_stim_count++;
      if (words[i][127:124] == EVENT_END) ended = 1'b1;
    end
    if (!ended) begin
      fail($sformatf("%sstim.hex has no END event", folder));
      finish_bench();
    end

    read_hex({folder, "beats.hex"}, 24, BEAT_LINES, 1'b0, words);
    ended = 1'b0;
    foreach (words[i]) begin
      if (words[i][95]) begin
        ended = 1'b1;
        break;
      end
      beat_queue.push_back({words[i][92], words[i][88], words[i][86:80], words[i][91:90], words[i][79:0]});
    end
    if (!ended) begin
      fail($sformatf("%sbeats.hex has no end marker", folder));
      finish_bench();
    end

    read_hex({folder, "status.hex"}, 8, STATUS_LINES, 1'b0, words);
    ended = 1'b0;
    foreach (words[i]) begin
      if (words[i][31]) begin
        ended = 1'b1;
        break;
      end
      status_queue.push_back({words[i][25:24], words[i][21:20], words[i][15:0]});
    end
    if (!ended) begin
      fail($sformatf("%sstatus.hex has no end marker", folder));
      finish_bench();
    end
    $display("case %s: %0d events, %0d beats, %0d statuses", name, case_stim_count, beat_queue.size(),
             status_queue.size());
  endtask

  // ------------------------------------------------------------------
  // Registers behind the events

  logic [15:0] tick_div_value = '0;
  logic [15:0] age_limit_value = '0;
  logic [1:0]  slot_cfg_value [4] = '{default: '0};

  task automatic write_slot_cfg(int slot, logic bw40, logic upper);
    slot_cfg_value[slot] = {upper, bw40};
    apb_write(ADDR_SLOT_CFG + 12'(4 * slot), {30'b0, upper, bw40}, $sformatf("SLOT_CFG %0d", slot));
  endtask

  task automatic write_tick_div(logic [15:0] value);
    tick_div_value = value;
    apb_write(ADDR_TICK_DIV, {16'b0, value}, "TICK_DIV");
  endtask

  task automatic write_age_limit(logic [15:0] value);
    age_limit_value = value;
    apb_write(ADDR_AGE_LIMIT, {16'b0, value}, "AGE_LIMIT");
  endtask

  task automatic write_cal(int address, logic [31:0] word);
    apb_write(ADDR_CAL + 12'(4 * address), word, $sformatf("calibration word %0d", address));
  endtask

  // ------------------------------------------------------------------
  // Case runner

  longint case_request_edges[$];

  task automatic run_event(logic [127:0] word, int index);
    logic [3:0] code = word[127:124];
    case (code)
      EVENT_ROW: begin
        if (word[112]) begin
          wait_req_ready($sformatf("before event %0d, a row with a request", index));
          req_valid = 1'b1;
          req_slot = word[121:120];
        end
        ch_valid = 1'b1;
        ch_slot = word[121:120];
        ch_ant = word[117:116];
        ch_tone = word[110:104];
        ch_row = word[95:0];
        @(posedge clk);
        if (word[112]) begin
          if (!(rst_n && req_ready === 1'b1)) begin
            fail($sformatf("event %0d: the request for slot %0d was not accepted with its row", index,
                           word[121:120]));
          end
          case_request_edges.push_back(cycle);
        end
        @(negedge clk);
        drive_idle();
        if (word[112]) begin
          req_valid = 1'b0;
          req_slot = 2'(random_word());
        end
      end
      EVENT_IDLE: begin
        wait_cycles(int'(word[31:0]));
      end
      EVENT_CAL: begin
        write_cal(int'(word[40:32]), word[31:0]);
        clk_fall();
      end
      EVENT_CFG: begin
        write_slot_cfg(int'(word[33:32]), word[0], word[1]);
        clk_fall();
      end
      EVENT_REG: begin
        case (word[35:32])
          4'd0: write_tick_div(word[15:0]);
          4'd1: write_age_limit(word[15:0]);
          default: fail($sformatf("event %0d: unknown register %0d", index, word[35:32]));
        endcase
        clk_fall();
      end
      EVENT_REQ: begin
        request(word[1:0]);
        case_request_edges.push_back(request_edge);
      end
      EVENT_SYNC: begin
        sync_statuses($sformatf("at event %0d (SYNC)", index));
      end
      EVENT_RESET: begin
        pulse_rst_n(int'(word[15:0]));
        wait_req_ready($sformatf("after the reset of event %0d", index));
      end
      EVENT_PRESET: begin
        pulse_presetn(int'(word[15:0]));
        clk_fall();
      end
      EVENT_READY: begin
        set_ready(int'(word[31:16]), int'(word[15:0]));
      end
      default: begin
        fail($sformatf("event %0d: unknown code %h", index, code));
      end
    endcase
  endtask

  task automatic load_calibration();
    for (int address = 0; address < CAL_LINES; address++) write_cal(address, case_cal[address]);
  endtask

  task automatic run_case(string name);
    int waited;
    reset_both();
    set_ready(1, 0);
    load_case(name);
    $display("case %s: loading the calibration table", name);
    load_calibration();
    clk_fall();
    $display("case %s: stimulus from cycle %0d", name, cycle);
    case_request_edges.delete();
    for (int index = 0; index < case_stim_count; index++) begin
      if (case_stim[index][127:124] == EVENT_END) break;
      run_event(case_stim[index], index);
    end

    // Wait for every expected status, then for stray output
    waited = 0;
    while (status_queue.size() > 0 && waited < REQUEST_WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (status_queue.size() > 0) begin
      fail($sformatf("%0d statuses missing after %0d cycles, %0d beats still expected", status_queue.size(),
                     waited, beat_queue.size()));
    end
    wait_cycles(DRAIN_CYCLES);
    if (beat_queue.size() > 0) fail($sformatf("%0d expected beats never arrived", beat_queue.size()));
    $display("case %s: done at cycle %0d, %0d beats and %0d statuses checked", name, cycle, beats_accepted,
             statuses_accepted);
    beat_queue.delete();
    status_queue.delete();
    case_name = "";
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    longint cycles;
    run_case("workload");
    cycles = last_beat_edge - case_request_edges[0];
    $display("FIGURE station_cycles %0d", cycles);
    if (cycles > STATION_LIMIT) begin
      fail($sformatf("station_cycles %0d exceeds the limit of %0d", cycles, STATION_LIMIT));
    end
  endtask

  initial begin : main
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    fork
      run_clk();
      run_pclk();
    join_none
    drive_idle();

    case (test_name)
      "workload": test_workload();
      "bw20": run_case("bandwidth20");
      "reload": run_case("cal_reload");
      "backpressure": begin
        st_ready_percent = 70;
        sts_ready_percent = 30;
        run_case("back_to_back");
      end
      "slots": begin
        run_case("short_after_long");
        run_case("cfg_rewrite");
      end
      "age": begin
        run_case("age");
        run_case("age_wrap");
      end
      "collide": begin
        run_case("same_cycle");
        run_case("overwrite");
      end
      "resets": begin
        run_case("reset_cut");
        run_case("reset_mid");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
