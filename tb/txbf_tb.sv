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
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h00c;
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h010;
  localparam logic [11:0] ADDR_SLOT_STATE = 12'h020;
  localparam logic [11:0] ADDR_SLOT_AGE = 12'h030;
  localparam logic [11:0] ADDR_TIME = 12'h040;
  localparam logic [11:0] ADDR_CAL = 12'h800;
  localparam logic [31:0] RESET_ID = 32'h5458_4246;
  localparam logic [31:0] RESET_PARAMS = 32'd3;
  localparam logic [15:0] RESET_AGE_LIMIT = 16'h0400;
  localparam logic [15:0] RESET_TICK_DIV = 16'h00ff;
  localparam logic [31:0] RESET_SLOT_CFG = 32'h0000_0001;
  localparam int REGISTER_COUNT = 17;
  localparam logic [31:0] WALK_PATTERNS [4] = '{32'hffff_ffff, 32'h0000_0000, 32'h5555_5555, 32'haaaa_aaaa};
  localparam logic [11:0] REFUSED [10] = '{12'h044, 12'h048, 12'h100, 12'h400, 12'h7fc, 12'h001, 12'h00a, 12'h013,
                                           12'h803, 12'hffe};

  // Registers in address order: ID, PARAMS, AGE_LIMIT, TICK_DIV, SLOT_CFG, SLOT_STATE and SLOT_AGE of slots 0 to 3, TIME
  function automatic logic [11:0] register_address(int index);
    if (index < 4) return 12'(4 * index);
    if (index < 16) return 12'h010 + 12'(4 * (index - 4));
    return ADDR_TIME;
  endfunction

  function automatic string register_name(int index);
    case (index)
      0: return "ID";
      1: return "PARAMS";
      2: return "AGE_LIMIT";
      3: return "TICK_DIV";
      16: return "TIME";
      default: begin
        if (index < 8) return $sformatf("SLOT_CFG[%0d]", index - 4);
        if (index < 12) return $sformatf("SLOT_STATE[%0d]", index - 8);
        return $sformatf("SLOT_AGE[%0d]", index - 12);
      end
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      0: return RESET_ID;
      1: return RESET_PARAMS;
      2: return {16'b0, RESET_AGE_LIMIT};
      3: return {16'b0, RESET_TICK_DIV};
      default: return index < 8 ? RESET_SLOT_CFG : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_writable(int index);
    if (index == 2 || index == 3) return 32'h0000_ffff;
    if (index >= 4 && index < 8) return 32'h0000_0003;
    return 32'h0;
  endfunction

  // SLOT_AGE and TIME count ticks, so only their upper half holds still
  function automatic logic [31:0] register_static(int index);
    return index >= 12 ? 32'hffff_0000 : 32'hffff_ffff;
  endfunction

  // The APB sweep also watches SLOT_CFG[0], where a misdirected write would show
  localparam logic [11:0] ADDR_SENTINEL = ADDR_SLOT_CFG;
  localparam logic [31:0] SENTINEL_VALUE = 32'h0000_0002;
  localparam logic [31:0] SENTINEL_RESET = RESET_SLOT_CFG;
  localparam logic [31:0] SENTINEL_MASK = 32'hffff_ffff;

  // Limits
  localparam int STATION_LIMIT = 18300;
  localparam int ERROR_LIMIT = 20;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int REQUEST_WAIT_LIMIT = 200000;
  localparam int DRAIN_CYCLES = 300;
  localparam int RELEASE_CYCLES = 8;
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
  longint presetn_low_pcycle = 0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_out;

  txbf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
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
    string where = case_name.len() == 0 ? test_name : {test_name, "/", case_name};
    errors++;
    $display("ERROR %s at cycle %0d (%0.1f ns): %s", where, cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic string pick(bit condition, string if_true, string if_false);
    return condition ? if_true : if_false;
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
  longint status_edge = 0;
  longint reset_edge = 0;
  longint refusal_edge = -1;

  // Accept one outstanding request's status before the next is accepted
  bit request_outstanding = 1'b0;

  // Edge of the first accepted beat of each tone, -1 until it arrives
  longint first_beat_edge [128] = '{default: -1};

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
    if (first_beat_edge[expected.tone] < 0) first_beat_edge[expected.tone] = cycle;
    if (st_data !== expected.data || st_last !== expected.last) begin
      fail($sformatf("slot %0d tone %0d column %0d: st_last %b st_data%s, expected st_last %b st_data%s",
                     status_queue.size() > 0 ? status_queue[0].slot : 2'd0, expected.tone, expected.column, st_last,
                     beat_text(st_data), expected.last, beat_text(expected.data)));
    end
  endfunction

  function automatic void check_status();
    status_t expected;
    statuses_accepted++;
    status_edge = cycle;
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
      refusal_edge = -1;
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

    // No request accepted while a status is owed, and no request kept waiting otherwise
    if (request_outstanding) begin
      assert (!req_ready)
      else fail("req_ready high before the status of the previous request was accepted");
    end else if (cycle > reset_edge + RELEASE_CYCLES && cycle > status_edge + 2) begin
      assert (req_ready)
      else fail($sformatf("req_ready low with no request in progress, %0d cycles after rst_n rose and %0d after a status",
                          cycle - reset_edge, cycle - status_edge));
    end

    // Refuse at once: an EMPTY or STALE status stands from the edge after acceptance
    if (cycle == refusal_edge) begin
      assert (sts_valid)
      else fail($sformatf("no status two edges after the request accepted at edge %0d", cycle - 2));
    end
    if (sts_valid && sts_ready) begin
      check_status();
      request_outstanding = 1'b0;
    end
    if (req_valid && req_ready) begin
      request_outstanding = 1'b1;
      requests_open++;
      request_edge = cycle;
      if (status_queue.size() > 0 && status_queue[0].code inside {EMPTY, STALE} &&
          !(beat_queue.size() > 0 && beat_queue[0].cut)) begin
        refusal_edge = cycle + 2;
      end
    end
    if (st_valid && st_ready) check_beat();
  endfunction

  // A pulse between two rising edges still resets the block, so its release is taken from rst_n itself
  always @(posedge rst_n) reset_edge = cycle;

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
      if (!presetn) presetn_low_pcycle = pcycle;
      if (pcycle <= presetn_low_pcycle + 4 && apb_pready) begin
        fail($sformatf("apb_pready high %0d pclk cycles after presetn", pcycle - presetn_low_pcycle));
      end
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

  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;
  int apb_waits = 0;

  // A master in reset waits, and starts in the first cycle after presetn rises
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_t result);
    int waits = 0;
    rdata = '0;
    result = APB_CUT;
    pclk_fall();
    while (!presetn) @(negedge pclk);
    apb_start_time = $realtime;

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_end_time = $realtime;
      apb_release();
      return;
    end

    // Access phase until apb_pready
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_end_time = $realtime;
        apb_release();
        return;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", pick(write, "write", "read"), address,
                       waits));
        @(negedge pclk);
        apb_release();
        return;
      end
    end
    apb_end_time = $realtime;
    apb_waits = waits;
    rdata = apb_prdata;
    result = apb_pslverr ? APB_ERROR : APB_OK;
    if ((write || apb_pslverr) && apb_prdata !== '0) begin
      fail($sformatf("APB %s of 0x%03h ended with apb_prdata 0x%08h, not zero", pick(write, "write", "read"),
                     address, apb_prdata));
    end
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
        if (apb_traffic) begin
          traffic_stop = 1'b0;
          fork
            apb_traffic_loop();
            begin
              sync_statuses($sformatf("at event %0d (SYNC)", index));
              traffic_stop = 1'b1;
            end
          join
          clk_fall();
        end else begin
          sync_statuses($sformatf("at event %0d (SYNC)", index));
        end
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

  // With from_reset set, the stimulus starts in the first cycle that rst_n leaves free and the registers keep their
  // reset values, so only a case whose slots use the reset configuration can run that way
  task automatic run_case(string name, bit from_reset = 1'b0);
    int waited;
    int beats_before;
    int statuses_before;
    reset_both();
    set_ready(1, 0);
    load_case(name);
    $display("case %s: loading the calibration table", name);
    load_calibration();
    if (from_reset) begin
      pulse_rst_n(10);
      wait_req_ready("after rst_n");
    end
    clk_fall();
    $display("case %s: stimulus from cycle %0d", name, cycle);
    beats_before = beats_accepted;
    statuses_before = statuses_accepted;
    case_request_edges.delete();
    for (int index = 0; index < case_stim_count; index++) begin
      logic [3:0] code = case_stim[index][127:124];
      if (code == EVENT_END) break;
      if (from_reset && (code == EVENT_REG || code == EVENT_CFG)) continue;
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
    $display("case %s: done at cycle %0d, %0d beats and %0d statuses checked", name, cycle,
             beats_accepted - beats_before, statuses_accepted - statuses_before);
    beat_queue.delete();
    status_queue.delete();
    case_name = "";
  endtask

  // ------------------------------------------------------------------
  // APB traffic beside a station

  // While a case waits for its statuses, read TICK_DIV and AGE_LIMIT back to back and cut some reads with presetn
  bit apb_traffic = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic apb_traffic_loop();
    logic [31:0] data;
    apb_result_t result;
    logic [11:0] address;
    logic [15:0] expected;
    int count = 0;
    int cut = 0;
    while (!traffic_stop) begin
      address = count % 2 == 0 ? ADDR_TICK_DIV : ADDR_AGE_LIMIT;
      expected = count % 2 == 0 ? tick_div_value : age_limit_value;
      if (count % 8 == 3) begin
        fork
          apb_access(1'b0, address, '0, data, result);
          begin
            repeat (1 + cut % 8) @(negedge pclk);
            pulse_presetn(1 + cut % 4);
          end
        join
        cut++;
      end else begin
        apb_access(1'b0, address, '0, data, result);
      end
      if (result == APB_ERROR) begin
        fail($sformatf("APB read %0d of 0x%03h beside a station ended with an error", count, address));
      end
      if (result == APB_OK && data[15:0] !== expected) begin
        fail($sformatf("APB read %0d of 0x%03h beside a station returned 0x%08h, expected 0x%04h", count,
                       address, data, expected));
      end
      count++;
    end
    $display("APB traffic: %0d reads, %0d presetn pulses", count, cut);
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic read_registers(output logic [31:0] values [REGISTER_COUNT]);
    for (int index = 0; index < REGISTER_COUNT; index++) apb_read(register_address(index), values[index], register_name(index));
  endtask

  task automatic compare_registers(logic [31:0] values [REGISTER_COUNT], string what);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      apb_expect(register_address(index), values[index], register_static(index), {register_name(index), " ", what});
    end
  endtask

  // About as many calibration writes as fit in the 456 cycles of a 40 MHz sounding
  localparam int SPARE_WRITES = 20;

  task automatic test_registers();
    logic [31:0] snapshot [REGISTER_COUNT];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] state;
    logic [31:0] age_before;
    longint cycle_before;
    apb_result_t result;
    reset_both();

    // Check reset values; the counters may have ticked a few times since the reset
    $display("registers: reset values");
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      apb_expect(register_address(index), register_reset(index), register_static(index) | 32'h0000_fff0,
                 {register_name(index), " after reset"});
    end

    // Count the time base once a cycle
    $display("registers: time base");
    write_tick_div(16'd0);
    wait_cycles(300);
    apb_read(ADDR_TIME, time_before, "TIME");
    cycle_before = cycle;
    wait_cycles(1000);
    apb_read(ADDR_TIME, time_after, "TIME");
    if (!near(longint'(16'(time_after[15:0] - time_before[15:0])), cycle - cycle_before, 30)) begin
      fail($sformatf("TIME moved from 0x%04h to 0x%04h over %0d cycles with TICK_DIV 0", time_before[15:0],
                     time_after[15:0], cycle - cycle_before));
    end

    // Follow a 20 MHz sounding in SLOT_STATE and SLOT_AGE
    $display("registers: slot state and age");
    write_slot_cfg(2, 1'b0, 1'b0);
    clk_fall();
    send_random_rows(2, 0, 10, 0);
    send_random_rows(2, 60, 1, 0);
    wait_cycles(4);
    apb_expect(ADDR_SLOT_STATE + 12'h8, 32'd40 | 32'h200, 32'h0000_ffff, "SLOT_STATE[2] during a sounding");
    clk_fall();
    send_random_rows(2, 10, 46, 0);
    wait_cycles(2);
    cycle_before = cycle;
    apb_read(ADDR_SLOT_STATE + 12'h8, state, "SLOT_STATE[2]");
    apb_read(ADDR_TIME, time_after, "TIME");
    if (state[15:0] != (32'd224 | 32'h400)) begin
      fail($sformatf("SLOT_STATE[2] is 0x%08h after 224 rows, expected 224 rows, complete and not open", state));
    end
    if (!near(longint'(16'(time_after[15:0] - state[31:16])), cycle - cycle_before, 30)) begin
      fail($sformatf("SLOT_STATE[2] stamp 0x%04h against TIME 0x%04h %0d cycles after completion", state[31:16],
                     time_after[15:0], cycle - cycle_before));
    end
    apb_read(ADDR_SLOT_AGE + 12'h8, data, "SLOT_AGE[2]");
    if (!near(longint'(data), cycle - cycle_before, 40)) begin
      fail($sformatf("SLOT_AGE[2] is %0d, %0d cycles after completion at one tick a cycle", data,
                     cycle - cycle_before));
    end

    // Keep counting the age of a slot whose sounding starts again one row short of complete
    for (int slot = 0; slot < 4; slot++) begin
      write_slot_cfg(slot, 1'b0, 1'b0);
      clk_fall();
      send_random_rows(slot, 0, 55, 0);
      for (int antenna = 0; antenna < 3; antenna++) begin
        ch_valid = 1'b1;
        ch_slot = 2'(slot);
        ch_tone = 7'd55;
        ch_ant = 2'(antenna);
        ch_row = {random_word(), random_word(), random_word()};
        @(negedge clk);
      end
      drive_idle();
      wait_cycles(4);
      apb_expect(ADDR_SLOT_STATE + 12'(4 * slot), 32'd223 | 32'h200, 32'h0000_ffff,
                 $sformatf("SLOT_STATE[%0d] one row short", slot));
      apb_read(ADDR_SLOT_AGE + 12'(4 * slot), age_before, $sformatf("SLOT_AGE[%0d]", slot));
      cycle_before = cycle;
      clk_fall();
      send_random_rows(slot, 0, 1, 0);
      wait_cycles(4);
      apb_expect(ADDR_SLOT_STATE + 12'(4 * slot), 32'd4 | 32'h200, 32'h0000_ffff,
                 $sformatf("SLOT_STATE[%0d] after a new start row", slot));
      apb_read(ADDR_SLOT_AGE + 12'(4 * slot), data, $sformatf("SLOT_AGE[%0d]", slot));
      if (!near(longint'(data) - longint'(age_before), cycle - cycle_before, 40)) begin
        fail($sformatf("SLOT_AGE[%0d] went from %0d to %0d over %0d cycles across a start row one row short of complete",
                       slot, age_before, data, cycle - cycle_before));
      end
    end

    // Hold every age at 0xFFFF once the time base has wrapped
    wait_cycles(66000);
    for (int slot = 0; slot < 4; slot++) begin
      apb_expect(ADDR_SLOT_AGE + 12'(4 * slot), 32'h0000_ffff, '1, $sformatf("SLOT_AGE[%0d] after 66,000 ticks", slot));
    end

    // Write and read back every writable bit
    $display("registers: read and write");
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_writable(index) == 0) continue;
      foreach (WALK_PATTERNS[n]) begin
        pattern = WALK_PATTERNS[n] ^ 32'(index);
        apb_write(register_address(index), pattern, register_name(index));
        apb_expect(register_address(index), pattern & register_writable(index), '1,
                   {register_name(index), $sformatf(" after writing 0x%08h", pattern)});
      end
      apb_write(register_address(index), register_reset(index), register_name(index));
    end

    // Ignore writes to read-only registers without an error
    read_registers(snapshot);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_writable(index) != 0) continue;
      apb_access(1'b1, register_address(index), 32'hffff_ffff, data, result);
      if (result != APB_OK) begin
        fail($sformatf("write to read-only %s ended with %s", register_name(index), result.name()));
      end
    end
    compare_registers(snapshot, "after writes to read-only registers");

    // Refuse unmapped and unaligned addresses at once, with zero data
    $display("registers: refused addresses");
    read_registers(snapshot);
    foreach (REFUSED[n]) begin
      for (int write = 0; write < 2; write++) begin
        apb_access(write[0], REFUSED[n], 32'hffff_ffff, data, result);
        if (result != APB_ERROR || apb_waits != 0 || data != 0) begin
          fail($sformatf("%s of 0x%03h ended with %s after %0d wait states, data 0x%08h; expected an error at once",
                         pick(write == 1, "write", "read"), REFUSED[n], result.name(), apb_waits, data));
        end
      end
    end
    compare_registers(snapshot, "after refused writes");

    // Read back the whole calibration window
    $display("registers: calibration window");
    for (int address = 0; address < CAL_LINES; address++) write_cal(address, cal_pattern(address));
    for (int address = 0; address < CAL_LINES; address++) begin
      apb_expect(ADDR_CAL + 12'(4 * address), cal_pattern(address), '1, $sformatf("CAL[%0d]", address));
    end

    // Keep the table through both resets, and clear the registers with rst_n alone
    pulse_rst_n(20);
    pulse_presetn(5);
    wait_req_ready("after rst_n");
    wait_cycles(8);
    for (int index = 0; index < 16; index++) begin
      apb_expect(register_address(index), register_reset(index), register_static(index) | 32'h0000_fff0,
                 {register_name(index), " after rst_n"});
    end
    for (int address = 0; address < CAL_LINES; address += 17) begin
      apb_expect(ADDR_CAL + 12'(4 * address), cal_pattern(address), '1, $sformatf("CAL[%0d] after both resets", address));
    end
    write_age_limit(16'h1234);
    pulse_presetn(5);
    apb_expect(ADDR_AGE_LIMIT, 32'h1234, '1, "AGE_LIMIT after presetn");

    // Write calibration words while a sounding reads coefficients of every antenna
    // Words 456 to 511 are not read by the ingest, so each write can only be held back and land late.
    $display("registers: calibration writes beside a sounding");
    clk_fall();
    fork
      send_random_rows(0, 0, 114, 0);
      for (int address = 456; address < 456 + SPARE_WRITES; address++) write_cal(address, ~cal_pattern(address));
    join
    for (int address = 456; address < 456 + SPARE_WRITES; address++) begin
      apb_expect(ADDR_CAL + 12'(4 * address), ~cal_pattern(address), '1,
                 $sformatf("CAL[%0d] written beside a sounding", address));
    end
    apb_expect(ADDR_SLOT_STATE, 32'd456 | 32'h400, 32'h0000_ffff, "SLOT_STATE[0] after the sounding beside the writes");
  endtask

  function automatic bit near(longint value, longint target, longint tolerance);
    return value >= target - tolerance && value <= target + tolerance;
  endfunction

  // Rows of random data for tones first to first + count - 1, antennas 0 to 3, from the current falling edge
  task automatic send_random_rows(int slot, int first, int count, int gap);
    for (int tone = first; tone < first + count; tone++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        ch_valid = 1'b1;
        ch_slot = 2'(slot);
        ch_tone = 7'(tone);
        ch_ant = 2'(antenna);
        ch_row = {random_word(), random_word(), random_word()};
        @(negedge clk);
        if (gap > 0) begin
          drive_idle();
          wait_cycles(gap);
        end
      end
    end
    drive_idle();
  endtask

  function automatic logic [31:0] cal_pattern(int address);
    logic [31:0] value = 32'(address) * 32'h9e37_79b1;
    return value ^ {16'(address), 16'(~address)};
  endfunction

  // ------------------------------------------------------------------
  // APB accesses cut by either reset

  // Values of the two registers carry a tag in their top nibble, so that a read never passes for the other
  function automatic logic [15:0] sweep_value(int register, int iteration);
    return {register == 0 ? 4'ha : 4'h5, 10'(iteration), register == 0 ? 2'b11 : 2'b00};
  endfunction

  function automatic logic [11:0] sweep_address(int register);
    return register == 0 ? ADDR_TICK_DIV : ADDR_AGE_LIMIT;
  endfunction

  function automatic logic [15:0] sweep_reset(int register);
    return register == 0 ? RESET_TICK_DIV : RESET_AGE_LIMIT;
  endfunction

  logic [15:0] sweep_known [2];
  logic [31:0] sentinel_known;
  realtime sequence_ns = 0.0;

  task automatic sweep_readback(output logic [15:0] values [2], input string what);
    logic [31:0] data;
    for (int register = 0; register < 2; register++) begin
      apb_read(sweep_address(register), data, {what, " readback"});
      values[register] = data[15:0];
    end
  endtask

  // Four back-to-back accesses (write A, write B, read A, read B) with a reset pulse at a given offset
  task automatic sweep_step(int domain, int width, int phase, int iteration);
    logic [15:0] old_value [2];
    logic [15:0] new_value [2];
    logic [15:0] final_value [2];
    logic [31:0] read_data [4];
    logic [31:0] sentinel;
    apb_result_t result [4];
    realtime start_time [4];
    realtime end_time [4];
    realtime fall_time = 0.0;
    realtime rise_time = 0.0;
    realtime reset_end;
    bit long_pulse;
    string what;
    int register;
    bit allowed;

    what = $sformatf("%s pulse of %0d cycles at offset %0d", pick(domain == 0, "rst_n", "presetn"), width, phase);
    for (int r = 0; r < 2; r++) begin
      old_value[r] = sweep_known[r];
      new_value[r] = sweep_value(r, iteration);
    end

    pclk_fall();
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          apb_access(k < 2, sweep_address(k % 2), {16'b0, new_value[k % 2]}, read_data[k], result[k]);
          start_time[k] = apb_start_time;
          end_time[k] = apb_end_time;
        end
      end
      begin
        if (domain == 0) begin
          wait_cycles(phase);
          rst_n = 1'b0;
          fall_time = $realtime;
          cut_requests();
          wait_cycles(width);
          rst_n = 1'b1;
          rise_time = $realtime;
        end else begin
          repeat (phase) @(negedge pclk);
          #1.0;
          presetn = 1'b0;
          fall_time = $realtime;
          repeat (width) @(negedge pclk);
          #1.0;
          presetn = 1'b1;
          rise_time = $realtime;
        end
      end
    join

    // Let both sides settle, then read the registers back
    repeat (4) @(negedge pclk);
    sweep_readback(final_value, what);
    apb_read(ADDR_SENTINEL, sentinel, {what, " sentinel readback"});

    // Outcome windows, counted from the start of each setup phase
    reset_end = domain == 0 ? rise_time + 2.0 * clk_period_ns + 2.0 * PCLK_PERIOD_NS : rise_time;
    long_pulse = rise_time - fall_time >= 3.0 * PCLK_PERIOD_NS;

    // Judge each access by where it lies against the pulse
    for (int k = 0; k < 4; k++) begin
      bit overlaps = end_time[k] >= fall_time && start_time[k] <= reset_end;
      bit served = start_time[k] < fall_time - 4.0 * PCLK_PERIOD_NS || start_time[k] > reset_end;
      bit refused = long_pulse && start_time[k] >= fall_time + 2.0 * PCLK_PERIOD_NS &&
                    start_time[k] <= rise_time + PCLK_PERIOD_NS;
      string access = $sformatf("%s %s", pick(k < 2, "write", "read"), k % 2 == 0 ? "A" : "B");
      if (domain == 1) served = !overlaps;
      if (result[k] == APB_CUT && (domain == 0 || !overlaps)) begin
        fail($sformatf("%s: %s cut although presetn stayed high", what, access));
      end
      if (domain == 1 && result[k] == APB_ERROR) begin
        fail($sformatf("%s: %s ended with an error although the clk domain was running", what, access));
      end
      if (served && result[k] != APB_OK) begin
        fail($sformatf("%s: %s starting %0.1f ns from the pulse ended with %s", what, access,
                       start_time[k] - fall_time, result[k].name()));
      end
      if (domain == 0 && refused && result[k] != APB_ERROR) begin
        fail($sformatf("%s: %s started %0.1f ns into rst_n and ended with %s, not an error", what, access,
                       start_time[k] - fall_time, result[k].name()));
      end
    end

    // Registers: each write took effect once or not at all, and a reset after it restores the reset value
    for (int r = 0; r < 2; r++) begin
      if (domain == 0) begin
        allowed = final_value[r] == sweep_reset(r) ||
                  (final_value[r] == new_value[r] && result[r] == APB_OK && end_time[r] >= fall_time);
      end else if (result[r] == APB_OK) begin
        allowed = final_value[r] == new_value[r];
      end else begin
        allowed = final_value[r] == new_value[r] || final_value[r] == old_value[r];
      end
      if (!allowed) begin
        fail($sformatf("%s: register %s holds 0x%04h after write %s (0x%04h, was 0x%04h, reset 0x%04h)", what,
                       r == 0 ? "A" : "B", final_value[r], result[r].name(), new_value[r], old_value[r],
                       sweep_reset(r)));
      end
    end

    // Reads: their own register's value, never the other's
    for (int k = 2; k < 4; k++) begin
      logic [15:0] value = read_data[k][15:0];
      bit clean;
      register = k - 2;
      if (result[k] != APB_OK) continue;
      clean = end_time[k] < fall_time || start_time[register] > reset_end;
      if (clean && result[register] == APB_OK) begin
        allowed = value == new_value[register];
      end else if (domain == 0 && end_time[register] < fall_time && start_time[k] > reset_end) begin
        allowed = value == sweep_reset(register);
      end else if (domain == 1) begin
        allowed = value == final_value[register];
      end else begin
        allowed = value == new_value[register] || value == old_value[register] || value == sweep_reset(register);
      end
      if (!allowed) begin
        fail($sformatf("%s: read %s returned 0x%08h (A 0x%04h to 0x%04h, B 0x%04h to 0x%04h, writes %s %s)", what,
                       register == 0 ? "A" : "B", read_data[k], old_value[0], new_value[0], old_value[1],
                       new_value[1], result[0].name(), result[1].name()));
      end
    end

    // No write landed elsewhere
    if (domain == 0) sentinel_known = SENTINEL_RESET;
    if ((sentinel & SENTINEL_MASK) !== (sentinel_known & SENTINEL_MASK)) begin
      fail($sformatf("%s: register at 0x%03h changed to 0x%08h, expected 0x%08h", what, ADDR_SENTINEL, sentinel,
                     sentinel_known));
    end
    for (int r = 0; r < 2; r++) sweep_known[r] = final_value[r];
  endtask

  task automatic test_apb_resets();
    logic [15:0] values [2];
    realtime start;
    int phases;
    int iteration = 0;
    reset_both();
    watchdog_cycles = 1500000;

    // Measure one undisturbed sequence
    sweep_readback(sweep_known, "initial");
    sentinel_known = SENTINEL_VALUE;
    apb_write(ADDR_SENTINEL, SENTINEL_VALUE, "sentinel");
    pclk_fall();
    start = $realtime;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] data;
      apb_result_t result;
      apb_access(k < 2, sweep_address(k % 2), {16'b0, sweep_value(k % 2, 1023)}, data, result);
      if (result != APB_OK) fail($sformatf("undisturbed access %0d ended with %s", k, result.name()));
    end
    sequence_ns = $realtime - start;
    sweep_readback(sweep_known, "undisturbed");
    for (int r = 0; r < 2; r++) begin
      if (sweep_known[r] != sweep_value(r, 1023)) fail($sformatf("undisturbed write %0d did not land", r));
    end
    $display("APB sweep: four accesses take %0.1f ns", sequence_ns);

    for (int domain = 0; domain < 2; domain++) begin
      phases = int'(sequence_ns / (domain == 0 ? clk_period_ns : PCLK_PERIOD_NS)) + 2;
      $display("APB sweep: %s pulses of 1 to 10 cycles at %0d offsets", pick(domain == 0, "rst_n", "presetn"), phases);
      for (int width = 1; width <= 10; width++) begin
        for (int phase = 0; phase < phases; phase++) begin
          sweep_step(domain, width, phase, iteration);
          iteration++;
        end
      end
    end
    $display("APB sweep: %0d pulses", iteration);
  endtask

  // ------------------------------------------------------------------
  // Ports during and right after each reset

  task automatic test_reset_ports();
    logic [31:0] data;
    apb_result_t result;
    logic [31:0] expected_age;
    reset_both();
    write_tick_div(16'd111);
    write_age_limit(16'h0123);

    // Hold a request and send a start row through a long rst_n pulse
    $display("resets: rst_n with a request, rows and APB accesses");
    status_queue.push_back({2'd0, EMPTY, 16'd0});
    status_queue.push_back({2'd1, EMPTY, 16'd0});
    clk_fall();
    rst_n = 1'b0;
    cut_requests();
    fork
      request(2'd0);
      begin
        wait_cycles(2);
        for (int tone = 0; tone < 3; tone++) begin
          for (int antenna = 0; antenna < 4; antenna++) begin
            ch_valid = 1'b1;
            ch_slot = 2'd1;
            ch_tone = 7'(tone);
            ch_ant = 2'(antenna);
            ch_row = {random_word(), random_word(), random_word()};
            @(negedge clk);
          end
        end
        drive_idle();
      end
      begin
        repeat (4) @(negedge pclk);
        apb_access(1'b0, ADDR_AGE_LIMIT, '0, data, result);
        if (result != APB_ERROR) fail($sformatf("APB read during rst_n ended with %s", result.name()));
        apb_access(1'b1, ADDR_AGE_LIMIT, 32'h0456, data, result);
        if (result != APB_ERROR) fail($sformatf("APB write during rst_n ended with %s", result.name()));
        if (!rst_n) begin
          apb_access(1'b0, ADDR_TICK_DIV, '0, data, result);
          if (result != APB_ERROR) fail($sformatf("APB read during rst_n ended with %s", result.name()));
        end

        // Refuse an APB write in the first pclk cycle after a long rst_n pulse, and serve one soon after
        while (!rst_n) @(negedge pclk);
        apb_access(1'b1, ADDR_AGE_LIMIT, 32'h0789, data, result);
        if (result != APB_ERROR) fail($sformatf("APB write in the first cycle after rst_n ended with %s", result.name()));
        apb_expect(ADDR_AGE_LIMIT, {16'b0, RESET_AGE_LIMIT}, '1, "AGE_LIMIT after the refused write");
        apb_write(ADDR_AGE_LIMIT, 32'h0789, "AGE_LIMIT after rst_n");
        expected_age = 32'h0789;
      end
      begin
        wait_cycles(60);
        rst_n = 1'b1;
      end
    join
    sync_statuses("for the request held through rst_n");
    request(2'd1);
    sync_statuses("for slot 1 after the dropped start row");
    wait_cycles(8);
    apb_expect(ADDR_AGE_LIMIT, expected_age, 32'h0000_ffff, "AGE_LIMIT after the write right after rst_n");

    // An APB access in the first pclk cycle after presetn rises
    $display("resets: presetn with an APB access held in its access phase");
    age_limit_value = expected_age[15:0];
    pulse_presetn_with_access(6);
    apb_expect(ADDR_AGE_LIMIT, expected_age, 32'h0000_ffff, "AGE_LIMIT in the first cycle after presetn");
  endtask

  // Offer an access while presetn is low: apb_pready must stay low, and the master drops it before the release
  task automatic pulse_presetn_with_access(int cycles);
    @(negedge pclk);
    #1.0;
    presetn = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_AGE_LIMIT;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (cycles) @(negedge pclk);
    apb_release();
    #1.0;
    presetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // A request while a status waits

  task automatic test_status_wait();
    int statuses_before;
    reset_both();
    $display("collide: a request while a status waits");
    status_queue.push_back({2'd2, EMPTY, 16'd0});
    status_queue.push_back({2'd3, EMPTY, 16'd0});
    sts_hold = 1'b1;
    statuses_before = statuses_accepted;
    request(2'd2);
    fork
      request(2'd3);
      begin
        wait_cycles(200);
        if (sts_valid !== 1'b1) fail("no status offered 200 cycles after the request");
        if (statuses_accepted != statuses_before) fail("a status was accepted while sts_ready was low");
        sts_hold = 1'b0;
      end
    join
    if (request_edge <= status_edge) begin
      fail($sformatf("second request accepted at edge %0d, not after the first status at edge %0d", request_edge,
                     status_edge));
    end
    sync_statuses("for both requests");
    sts_hold = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Scan enable alone

  localparam int SHIFT_CYCLES = 32;

  // Hold scan_en high with scan_mode low on the idle block, then leave it for the next reset
  // In a netlist the chains shift in these cycles and scramble the registers and macros, so the port checks stay
  // off until the next reset.
  task automatic test_scan_enable();
    reset_both();
    $display("scan: scan_en high for %0d cycles with scan_mode low", SHIFT_CYCLES);
    checks_on = 1'b0;
    clk_fall();
    scan_en = 1'b1;
    wait_cycles(SHIFT_CYCLES);
    scan_en = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Short rst_n pulses on the first tone reads of a request

  // Pulse rst_n between two rising edges of clk
  // In scan mode rst_n reaches the registers without its synchronizer, so the clk domain is reset with no clock
  // edge while it is in reset.
  task automatic pulse_rst_n_short();
    clk_fall();
    rst_n = 1'b0;
    cut_requests();
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Keep the next register write clear of the window in which the APB slave may still refuse it
  task automatic settle_after_rst_n(string what);
    wait_req_ready(what);
    repeat (3) @(negedge pclk);
    clk_fall();
  endtask

  // Offsets in clk cycles from the edge that accepts the request, over the first read, its way to the Gram unit
  // and one more read period
  localparam int SHORT_CUT_FIRST = 6;
  localparam int SHORT_CUT_LAST = 13;
  localparam int SHORT_CUT_TONES = 6;
  localparam int SHORT_CUT_WAIT = 4000;

  // The bandwidth20 case sounds slots 1 and 2 with the same rows and different calibration, so a tone left over
  // from a cut request for slot 1 cannot pass for a tone of slot 2
  task automatic test_short_resets();
    logic [127:0] setup [$];
    logic [127:0] rows [4][$];
    beat_t beats [4][$];
    status_t statuses [$];
    int beats_before;
    int waited;
    bit last;

    reset_both();
    set_ready(1, 0);
    load_case("bandwidth20");
    $display("short resets: loading the calibration table");
    load_calibration();

    // Sort the case into register writes, rows and beats by slot
    for (int index = 0; index < case_stim_count; index++) begin
      logic [3:0] code = case_stim[index][127:124];
      if (code == EVENT_ROW) rows[case_stim[index][121:120]].push_back(case_stim[index]);
      if (code == EVENT_REG || code == EVENT_CFG) setup.push_back(case_stim[index]);
    end
    statuses = status_queue;
    status_queue.delete();
    foreach (statuses[n]) begin
      for (int b = 0; b < statuses[n].beats; b++) beats[statuses[n].slot].push_back(beat_queue.pop_front());
    end
    if (statuses.size() != 2 || statuses[0].slot != 2'd1 || statuses[1].slot != 2'd2 || statuses[1].code != DONE ||
        beats[2].size() < 4 * SHORT_CUT_TONES || rows[1].size() == 0 || rows[2].size() == 0) begin
      fail("case bandwidth20 does not hold a served request for slot 1 and then one for slot 2");
      finish_bench();
    end

    for (int offset = SHORT_CUT_FIRST; offset <= SHORT_CUT_LAST; offset++) begin
      last = offset == SHORT_CUT_LAST;

      // Cut a request for slot 1 on its way through the read path
      $display("short resets: rst_n pulse %0d cycles after the request for slot 1", offset);
      foreach (setup[n]) run_event(setup[n], n);
      foreach (rows[1][n]) run_event(rows[1][n], n);
      request(2'd1);
      wait_cycles(offset);
      pulse_rst_n_short();
      settle_after_rst_n("after the pulse on the first reads");

      // Sound slot 2 afresh and check its first tones, or the whole station after the last offset
      foreach (setup[n]) run_event(setup[n], n);
      foreach (rows[2][n]) run_event(rows[2][n], n);
      foreach (beats[2][n]) begin
        beat_t beat = beats[2][n];
        beat.cut = !last && n >= 4 * SHORT_CUT_TONES;
        beat_queue.push_back(beat);
      end
      if (last) status_queue.push_back(statuses[1]);
      beats_before = beats_accepted;
      request(2'd2);
      if (last) begin
        sync_statuses("for slot 2 after the last pulse");
      end else begin
        waited = 0;
        while (beats_accepted - beats_before < 4 * SHORT_CUT_TONES && waited < SHORT_CUT_WAIT) begin
          @(negedge clk);
          waited++;
        end
        if (beats_accepted - beats_before < 4 * SHORT_CUT_TONES) begin
          fail($sformatf("slot 2 sent %0d beats in %0d cycles after a pulse %0d cycles into a request, expected %0d",
                         beats_accepted - beats_before, waited, offset, 4 * SHORT_CUT_TONES));
        end
        pulse_rst_n_short();
        if (beat_queue.size() > 0) fail($sformatf("%0d beats of slot 2 left after its cut", beat_queue.size()));
        beat_queue.delete();
        settle_after_rst_n("after cutting the request for slot 2");
      end
    end
    wait_cycles(DRAIN_CYCLES);
    if (beat_queue.size() > 0) fail($sformatf("%0d expected beats of slot 2 never arrived", beat_queue.size()));
    beat_queue.delete();
    case_name = "";
  endtask

  // ------------------------------------------------------------------
  // Tone reads held back until the lanes run dry

  // The read_stall case rewrites tones 5 to 8 of the slot being read with their own rows, in four blocks after the
  // request. Each block holds the read of its tone back until it ends, so the lanes finish their first tones with
  // nothing to take next. Each pass ends the tone 6 block one cycle later than the pass before, and the reads of
  // tones 6 to 8 follow it. The sweep must bring each of these tones to its lane in the cycle in which the lane
  // hands over its second tone while its first stream is idle.
  //
  // That cycle is found from the port. A tone that reaches a lane which is still busy waits for the lane's slot,
  // so its first beat comes one cycle sooner after the block for each cycle that the block moves. From the
  // hand-over cycle on, the lane is idle when the tone arrives and starts it at once, so that delay stays the
  // same. Each tone must show a pass where the delay settles, with a pass before it that waited, or the run
  // fails.
  localparam int STALL_PASSES = 24;
  localparam int STALL_TONES = 9;
  localparam int STALL_WAIT = 6000;
  localparam int STALL_FIRST_MOVED = 6;
  localparam int STALL_MOVED = 3;

  task automatic test_read_stall();
    logic [127:0] setup [$];
    logic [127:0] sounding [$];
    logic [127:0] held [$];
    beat_t beats [$];
    status_t statuses [$];
    int starts [$];
    int third_start;
    logic [1:0] slot;
    bit requested = 1'b0;
    int beats_before;
    int waited;
    bit last;
    longint block_end;
    longint delay [STALL_PASSES][STALL_MOVED];

    reset_both();
    set_ready(1, 0);
    load_case("read_stall");
    $display("read stall: loading the calibration table");
    load_calibration();

    // Sort the case into register writes, the sounding and the rows sent after the request
    for (int index = 0; index < case_stim_count; index++) begin
      logic [3:0] code = case_stim[index][127:124];
      if (code == EVENT_REG || code == EVENT_CFG) setup.push_back(case_stim[index]);
      if (code == EVENT_ROW && !requested) sounding.push_back(case_stim[index]);
      if (code == EVENT_ROW && requested) held.push_back(case_stim[index]);
      if (code == EVENT_REQ) begin
        slot = case_stim[index][1:0];
        requested = 1'b1;
      end
    end
    foreach (held[n]) begin
      if (held[n][117:116] == 2'd0 && held[n][110:104] == 7'd0) starts.push_back(n);
    end
    statuses = status_queue;
    beats = beat_queue;
    status_queue.delete();
    beat_queue.delete();
    if (statuses.size() != 1 || statuses[0].code != OVERWRITTEN || beats.size() != 456 || sounding.size() != 456 ||
        starts.size() != 4 || starts[2] - starts[1] <= STALL_PASSES) begin
      fail("case read_stall does not hold a 114-tone sounding, a request and four blocks of rows after it");
      finish_bench();
    end
    third_start = starts[2];

    for (int pass = 0; pass < STALL_PASSES; pass++) begin
      int dropped = STALL_PASSES - 1 - pass;
      last = pass == STALL_PASSES - 1;
      $display("read stall: pass %0d, %0d rows of tone 6 left out", pass, dropped);

      // Sound the slot, request it and hold its reads of tones 5 to 8
      foreach (setup[n]) run_event(setup[n], n);
      foreach (sounding[n]) run_event(sounding[n], n);
      foreach (beats[n]) begin
        beat_t beat = beats[n];
        beat.cut = !last && n >= 4 * STALL_TONES;
        beat_queue.push_back(beat);
      end
      if (last) status_queue.push_back(statuses[0]);
      beats_before = beats_accepted;
      foreach (first_beat_edge[t]) first_beat_edge[t] = -1;
      request(slot);
      foreach (held[n]) begin
        if (n < third_start && n >= third_start - dropped) continue;
        run_event(held[n], n);
        if (n == third_start - dropped - 1) block_end = cycle;
      end

      // Check the first tones and cut the rest, or run the last pass to its status
      if (last) begin
        fork
          sync_statuses("for the last pass");
          send_late_rows(slot);
        join
      end else begin
        waited = 0;
        while (beats_accepted - beats_before < 4 * STALL_TONES && waited < STALL_WAIT) begin
          @(negedge clk);
          waited++;
        end
        if (beats_accepted - beats_before < 4 * STALL_TONES) begin
          fail($sformatf("pass %0d sent %0d beats in %0d cycles, expected %0d", pass,
                         beats_accepted - beats_before, waited, 4 * STALL_TONES));
        end
      end

      // Time the first beat of each moved tone from the end of the tone 6 block
      for (int k = 0; k < STALL_MOVED; k++) begin
        longint beat_edge = first_beat_edge[STALL_FIRST_MOVED + k];
        delay[pass][k] = beat_edge < 0 ? -1 : beat_edge - block_end;
        if (beat_edge < 0) fail($sformatf("pass %0d: no beat of tone %0d", pass, STALL_FIRST_MOVED + k));
      end
      $display("read stall: pass %0d, first beats of tones 6 to 8 at %0d, %0d and %0d cycles after the tone 6 block",
               pass, delay[pass][0], delay[pass][1], delay[pass][2]);
      if (!last) begin
        pulse_rst_n(4);
        beat_queue.delete();
        settle_after_rst_n("after cutting a pass");
      end
    end
    wait_cycles(DRAIN_CYCLES);
    if (beat_queue.size() > 0) fail($sformatf("%0d expected beats of the last pass never arrived", beat_queue.size()));
    beat_queue.delete();
    check_stall_sweep(delay);
    case_name = "";
  endtask

  // Find the pass from which each moved tone starts at once, and fail unless the sweep holds one
  function automatic void check_stall_sweep(longint delay [STALL_PASSES][STALL_MOVED]);
    for (int k = 0; k < STALL_MOVED; k++) begin
      int settled = STALL_PASSES - 1;
      int tone = STALL_FIRST_MOVED + k;
      while (settled > 0 && delay[settled - 1][k] == delay[STALL_PASSES - 1][k]) settled--;
      if (settled == 0 || settled > STALL_PASSES - 2 || delay[settled - 1][k] <= delay[settled][k]) begin
        fail($sformatf("tone %0d reached its lane in the hand-over cycle in no pass: its first beat settles at pass %0d of 0 to %0d",
                       tone, settled, STALL_PASSES - 1));
      end else begin
        longint later = delay[settled - 1][k] - delay[settled][k] - 1;
        $display("read stall: tone %0d reached its lane in the hand-over cycle in pass %0d and started at once; in pass %0d its first beat came %0d %s later",
                 tone, settled, settled - 1, later, pick(later == 1, "cycle", "cycles"));
      end
    end
  endfunction

  // Send rows past the tone count for the slot being read until its status, so that rows also meet the last read.
  // They are dropped and change nothing but the status, which is OVERWRITTEN already.
  task automatic send_late_rows(logic [1:0] slot);
    int count = 0;
    while (requests_open > 0) begin
      ch_valid = 1'b1;
      ch_slot = slot;
      ch_tone = 7'd127;
      ch_ant = 2'(random_word());
      ch_row = {random_word(), random_word(), random_word()};
      @(negedge clk);
      count++;
    end
    drive_idle();
    $display("read stall: %0d rows past the tone count up to the status", count);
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
        run_case("age");
        run_case("age_wrap");
      end
      "collide": begin
        run_case("same_cycle");
        run_case("overwrite");
        test_status_wait();
      end
      "resets": begin
        run_case("reset_cut");
        apb_traffic = 1'b1;
        run_case("reset_mid");
        apb_traffic = 1'b0;
        test_reset_ports();
        run_case("workload", 1'b1);
      end
      // Shift with scan_en alone, then run traffic as in a capture cycle of scan test, with every clock gate open
      // and both resets taken from the pins
      "scan": begin
        test_scan_enable();
        scan_mode = 1'b1;
        test_reset_ports();
        test_short_resets();
      end
      "stall": test_read_stall();
      "apb_resets": test_apb_resets();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
