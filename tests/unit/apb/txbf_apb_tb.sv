// APB bridge and register bench

`timescale 1ns/1ps

module txbf_apb_tb;

  localparam real CLK_PERIOD = 8.928;
  localparam real PCLK_PERIOD = 25.0;
  localparam int LANES = 3;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int MAX_FAILURES = 20;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PARAMS = 12'h004;
  localparam logic [11:0] AGE_LIMIT = 12'h008;
  localparam logic [11:0] TICK_DIV = 12'h00C;
  localparam logic [11:0] SLOT_CFG = 12'h010;
  localparam logic [11:0] SLOT_STATE = 12'h020;
  localparam logic [11:0] SLOT_AGE = 12'h030;
  localparam logic [11:0] TIME_NOW = 12'h040;
  localparam logic [11:0] CAL = 12'h800;

  // Targets of written values: the two 16-bit registers, then calibration word w at CAL_TARGET + w
  localparam int AGE_TARGET = 0;
  localparam int TICK_TARGET = 1;
  localparam int CAL_TARGET = 16;
  localparam int TARGETS = CAL_TARGET + 512;

  // Encoding of the ACCESS state of the clk side
  localparam logic [1:0] REGS_ACCESS = 2'd1;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #5.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Resets through the same synchronizers as the top level
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_clk_n;
  logic rst_pclk_n;

  txbf_reset u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_clk_n)
  );

  txbf_reset u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (1'b0),
    .rst_out_n (rst_pclk_n)
  );

  // APB master side
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Bridge
  logic        bridge_req;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  // Calibration macro and the ingest stand-in
  logic        cal_enable;
  logic        cal_write;
  logic [8:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic [31:0] cal_rdata;
  logic        cal_rd_enable = 1'b0;
  logic [8:0]  cal_rd_addr = '0;
  logic [31:0] cal_rd_data;

  // Configuration and slot state
  logic [7:0]  slot_cfg;
  logic [15:0] age_limit;
  logic [15:0] tick_div;
  logic [3:0]  slot_complete = '0;
  logic [3:0]  slot_open = '0;
  logic [35:0] slot_rows = '0;
  logic [63:0] slot_stamp = '0;
  logic [63:0] slot_age = '0;
  logic [15:0] time_now = '0;

  txbf_apb u_apb (
    .pclk         (pclk),
    .rst_n        (rst_pclk_n),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .clk_rst_n    (rst_clk_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_write (bridge_write),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata)
  );

  txbf_regs #(.LANES(LANES)) u_regs (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_write  (bridge_write),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .cal_enable    (cal_enable),
    .cal_write     (cal_write),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_rdata     (cal_rdata),
    .cal_rd_enable (cal_rd_enable),
    .cal_rd_addr   (cal_rd_addr),
    .slot_cfg      (slot_cfg),
    .age_limit     (age_limit),
    .tick_div      (tick_div),
    .slot_complete (slot_complete),
    .slot_open     (slot_open),
    .slot_rows     (slot_rows),
    .slot_stamp    (slot_stamp),
    .slot_age      (slot_age),
    .time_now      (time_now)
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

  // Failures and groups
  int failures = 0;
  int group_failures = 0;
  int groups_passed = 0;
  int groups_failed = 0;

  function automatic void fail(input string message);
    failures++;
    group_failures++;
    $display("apb: FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("apb: stopping after %0d failures", failures);
      $display("apb: %0d passed, %0d failed", groups_passed, groups_failed + 1);
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic void begin_group(input string name);
    group_failures = 0;
    $display("apb: %s", name);
  endfunction

  function automatic void end_group(input string name);
    if (group_failures == 0) begin
      groups_passed++;
      $display("apb: %s passed", name);
    end else begin
      groups_failed++;
      $display("apb: %s FAILED (%0d)", name, group_failures);
    end
  endfunction

  // Clock resets seen by the registers
  int clk_resets = 0;
  realtime last_clk_reset = -1.0;

  always @(negedge rst_clk_n) begin
    clk_resets++;
    last_clk_reset = $realtime;
  end

  // Value history of every target, for reads
  // One queue of events: the simulator loses entries of an array of queues written from several processes.
  typedef struct {
    int          target;
    realtime     at;
    logic [31:0] value;
  } change_t;

  change_t history [$];

  function automatic void remember(input int target, input logic [31:0] value);
    change_t change;
    change.target = target;
    change.at = $realtime;
    change.value = value;
    history.push_back(change);
  endfunction

  // Keep only the last value of each target
  function automatic void forget();
    change_t kept [$];
    bit seen [int];
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (!seen.exists(history[i].target)) begin
        seen[history[i].target] = 1'b1;
        kept.push_front(history[i]);
      end
    end
    history = kept;
  endfunction

  function automatic logic [31:0] current(input int target);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].target == target) begin
        return history[i].value;
      end
    end
    fail($sformatf("target %0d has no known value", target));
    return '0;
  endfunction

  // Tell whether a target held a value at some time from start to finish
  function automatic bit held(input int target, input realtime start, input realtime finish, input logic [31:0] value);
    int first = -1;
    for (int i = 0; i < history.size(); i++) begin
      if (history[i].target == target && history[i].at <= start) begin
        first = i;
      end
    end
    if (first < 0) begin
      return 1'b0;
    end
    for (int i = first; i < history.size(); i++) begin
      if (history[i].at > finish) begin
        break;
      end
      if (history[i].target == target && history[i].value === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Written values of the running case, keyed by target and value
  typedef struct {
    int target;
    int index;
    int landings;
    int resets_at_landing;
    bit refused;
  } write_record_t;

  write_record_t writes [longint];
  int last_landed [TARGETS];
  int write_index = 0;
  int landings = 0;

  function automatic longint write_key(input int target, input logic [31:0] value);
    return (longint'(target) << 32) | longint'(value);
  endfunction

  function automatic void expect_write(input int target, input logic [31:0] value);
    write_record_t record;
    record.target = target;
    record.index = ++write_index;
    record.landings = 0;
    record.resets_at_landing = -1;
    record.refused = 1'b0;
    writes[write_key(target, value)] = record;
  endfunction

  // Check one landing of a write in the clk domain
  function automatic void land(input int target, input logic [31:0] value, input int resets);
    longint key = write_key(target, value);
    landings++;
    remember(target, value);
    if (!writes.exists(key)) begin
      fail($sformatf("target %0d took 0x%08x, which no write of this case carries", target, value));
      return;
    end
    if (writes[key].landings > 0 && writes[key].resets_at_landing == resets) begin
      fail($sformatf("write of 0x%08x to target %0d landed twice without a reset between", value, target));
    end
    if (writes[key].index < last_landed[target]) begin
      fail($sformatf("write of 0x%08x to target %0d landed after a later write", value, target));
    end
    writes[key].landings++;
    writes[key].resets_at_landing = resets;
    last_landed[target] = writes[key].index;
  endfunction

  // Watch the configuration registers
  always @(age_limit) begin
    if (!rst_clk_n) begin
      remember(AGE_TARGET, {16'h0, age_limit});
    end else begin
      land(AGE_TARGET, {16'h0, age_limit}, clk_resets);
    end
  end

  always @(tick_div) begin
    if (!rst_clk_n) begin
      remember(TICK_TARGET, {16'h0, tick_div});
    end else begin
      land(TICK_TARGET, {16'h0, tick_div}, clk_resets);
    end
  end

  // Watch both ports of the calibration macro
  // Take what the macro model registered at the last rising edge, at the falling edge where it acts on it, and
  // check the port 1 data at the next rising edge, before the model clears them.
  typedef struct {
    bit          valid;
    logic [8:0]  addr;
    logic [31:0] expected;
  } port1_read_t;

  logic [31:0] shadow [512];
  bit          shadow_known [512];
  port1_read_t port1_sampled = '{1'b0, '0, '0};
  int          port1_checked = 0;
  int          hold_cycles = 0;

  always @(negedge clk) begin
    if (!u_cal_mem.macro.csb0_reg && !u_cal_mem.macro.web0_reg) begin
      if (!u_cal_mem.macro.csb1_reg && u_cal_mem.macro.addr1_reg == u_cal_mem.macro.addr0_reg) begin
        fail($sformatf("port 0 wrote word %0d while port 1 read it", u_cal_mem.macro.addr0_reg));
      end
      shadow[u_cal_mem.macro.addr0_reg] = u_cal_mem.macro.din0_reg;
      shadow_known[u_cal_mem.macro.addr0_reg] = 1'b1;
      land(CAL_TARGET + int'(u_cal_mem.macro.addr0_reg), u_cal_mem.macro.din0_reg, resets_at_edge);
    end
    port1_sampled.valid = !u_cal_mem.macro.csb1_reg && shadow_known[u_cal_mem.macro.addr1_reg];
    port1_sampled.addr = u_cal_mem.macro.addr1_reg;
    port1_sampled.expected = shadow[u_cal_mem.macro.addr1_reg];
    if (u_regs.state == REGS_ACCESS && u_regs.cal_select && u_regs.cal_hold) begin
      hold_cycles++;
    end
  end

  // Count the resets up to each rising edge, for the writes that the macro takes there
  int resets_at_edge = 0;

  always @(posedge clk) begin
    resets_at_edge = clk_resets;
    if (port1_sampled.valid) begin
      port1_checked++;
      if (cal_rd_data !== port1_sampled.expected) begin
        fail($sformatf("ingest read of word %0d gave 0x%08x, expected 0x%08x",
                       port1_sampled.addr, cal_rd_data, port1_sampled.expected));
      end
    end
    port1_sampled.valid = 1'b0;
  end

  // Check the APB and bridge protocols in the middle of each pclk cycle
  logic        last_req = 1'b0;
  logic [11:0] last_addr;
  logic [31:0] last_wdata;
  logic        last_write;
  logic        last_pready = 1'b0;
  int          requests = 0;

  always @(negedge pclk) begin
    if (pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
    if (pready && last_pready) begin
      fail("pready high for two cycles");
    end
    if (bridge_req && last_req && {bridge_addr, bridge_wdata, bridge_write} !== {last_addr, last_wdata, last_write}) begin
      fail("held access changed while the request was raised");
    end
    if (bridge_req && !last_req) begin
      requests++;
      if (bridge_ack) begin
        fail("request raised before the acknowledge of the last one fell");
      end
    end
    last_req = bridge_req;
    last_addr = bridge_addr;
    last_wdata = bridge_wdata;
    last_write = bridge_write;
    last_pready = pready;
  end

  // Ingest stand-in: reads of random words from a small set while busy is set
  // Stimulus changes 1 ns after the clock edge, as from a register, so that no sample races it.
  bit       ingest_busy = 1'b0;
  int       ingest_words [4] = '{5, 6, 7, 300};

  always @(posedge clk) begin
    if (ingest_busy) begin
      #1;
      cal_rd_enable = ($urandom_range(0, 1) == 1);
      cal_rd_addr = 9'(ingest_words[$urandom_range(0, 3)]);
    end
  end

  // One APB transfer
  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] data;
    realtime     start;
    realtime     finish;
    int          cycles;
  } result_t;

  function automatic void idle_bus();
    psel = 1'b0;
    penable = 1'b0;
  endfunction

  // Step to 1 ns after the next rising pclk edge, where the master drives
  task automatic next_pclk();
    @(posedge pclk);
    #1;
  endtask

  // Drive a transfer from 1 ns after a pclk edge and return 1 ns after its last edge
  // The master takes pready in the middle of each cycle, and is reset with presetn.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output result_t result);
    bit ready;
    result.done = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.start = $realtime;
    result.finish = 0.0;
    result.cycles = 1;
    if (!presetn) begin
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      idle_bus();
      return;
    end
    #1;
    penable = 1'b1;
    forever begin
      result.cycles++;
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        idle_bus();
        return;
      end
      ready = pready;
      result.error = pslverr;
      result.data = prdata;
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        idle_bus();
        return;
      end
      if (ready) begin
        result.done = 1'b1;
        result.finish = $realtime;
        #1;
        idle_bus();
        return;
      end
      if (result.cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("transfer to 0x%03x got no pready in %0d cycles", addr, TIMEOUT_CYCLES));
        $fatal(1, "bus hung");
      end
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output result_t result);
    next_pclk();
    transfer(1'b0, addr, '0, result);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, output result_t result);
    next_pclk();
    transfer(1'b1, addr, data, result);
  endtask

  // Read and compare
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    result_t result;
    read_word(addr, result);
    if (!result.done || result.error) begin
      fail($sformatf("read of %s (0x%03x) ended with an error", name, addr));
    end else if (result.data !== expected) begin
      fail($sformatf("read of %s (0x%03x) gave 0x%08x, expected 0x%08x", name, addr, result.data, expected));
    end
  endtask

  task automatic expect_write_ok(input logic [11:0] addr, input logic [31:0] data, input string name);
    result_t result;
    write_word(addr, data, result);
    if (!result.done || result.error) begin
      fail($sformatf("write of %s (0x%03x) ended with an error", name, addr));
    end
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] addr, input string why);
    result_t result;
    int requests_before = requests;
    int landings_before = landings;
    next_pclk();
    transfer(write, addr, 32'hFFFF_FFFF, result);
    if (!result.done || !result.error || result.data !== '0 || result.cycles != 2) begin
      fail($sformatf("%s access to 0x%03x: done %0d, error %0d, data 0x%08x, %0d cycles; expected an error in 2 cycles",
                     why, addr, result.done, result.error, result.data, result.cycles));
    end
    if (requests != requests_before || landings != landings_before) begin
      fail($sformatf("refused access to 0x%03x reached the clk domain", addr));
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Start a case with fresh bookkeeping
  function automatic void begin_case();
    writes.delete();
    forget();
    for (int target = 0; target < TARGETS; target++) begin
      last_landed[target] = 0;
    end
  endfunction

  function automatic logic [31:0] register_value(input int target);
    return current(target);
  endfunction

  // Register tests

  task automatic test_reset_values();
    begin_group("reset values");
    expect_read(ID, 32'h5458_4246, "ID");
    expect_read(PARAMS, 32'(LANES), "PARAMS");
    expect_read(AGE_LIMIT, 32'h0000_0400, "AGE_LIMIT");
    expect_read(TICK_DIV, 32'h0000_00FF, "TICK_DIV");
    for (int s = 0; s < 4; s++) begin
      expect_read(SLOT_CFG + 12'(4 * s), 32'h1, $sformatf("SLOT_CFG[%0d]", s));
    end
    if (age_limit !== 16'h0400 || tick_div !== 16'h00FF || slot_cfg !== 8'h55) begin
      fail("configuration outputs differ from their reset values");
    end
    end_group("reset values");
  endtask

  task automatic test_register_writes();
    logic [31:0] value;
    begin_group("register writes");
    begin_case();
    for (int round = 0; round < 8; round++) begin
      value = (round == 0) ? 32'hFFFF_FFFF : $urandom();
      expect_write(AGE_TARGET, {16'h0, value[15:0]});
      expect_write_ok(AGE_LIMIT, value, "AGE_LIMIT");
      expect_read(AGE_LIMIT, {16'h0, value[15:0]}, "AGE_LIMIT");
      if (age_limit !== value[15:0]) begin
        fail("age_limit output differs from the register");
      end
      value = (round == 0) ? 32'hFFFF_FFFF : $urandom();
      expect_write(TICK_TARGET, {16'h0, value[15:0]});
      expect_write_ok(TICK_DIV, value, "TICK_DIV");
      expect_read(TICK_DIV, {16'h0, value[15:0]}, "TICK_DIV");
      if (tick_div !== value[15:0]) begin
        fail("tick_div output differs from the register");
      end
      for (int s = 0; s < 4; s++) begin
        logic [7:0] packed_cfg;
        value = (round == 0) ? 32'hFFFF_FFFF : $urandom();
        packed_cfg = slot_cfg;
        packed_cfg[2 * s +: 2] = value[1:0];
        expect_write_ok(SLOT_CFG + 12'(4 * s), value, $sformatf("SLOT_CFG[%0d]", s));
        expect_read(SLOT_CFG + 12'(4 * s), {30'h0, value[1:0]}, $sformatf("SLOT_CFG[%0d]", s));
        if (slot_cfg !== packed_cfg) begin
          fail($sformatf("slot_cfg is 0x%02x after writing SLOT_CFG[%0d], expected 0x%02x", slot_cfg, s, packed_cfg));
        end
      end
    end

    // Write every read-only register and see nothing change
    value = {16'h0, age_limit};
    for (int offset = 0; offset <= 'h40; offset += 4) begin
      logic [11:0] addr = 12'(offset);
      if (addr == AGE_LIMIT || addr == TICK_DIV || (addr >= SLOT_CFG && addr < SLOT_STATE)) begin
        continue;
      end
      expect_write_ok(addr, 32'hFFFF_FFFF, $sformatf("read-only 0x%03x", addr));
    end
    expect_read(ID, 32'h5458_4246, "ID");
    expect_read(PARAMS, 32'(LANES), "PARAMS");
    expect_read(AGE_LIMIT, value, "AGE_LIMIT");
    end_group("register writes");
  endtask

  task automatic test_status_registers();
    begin_group("status registers");
    for (int round = 0; round < 16; round++) begin
      slot_complete = 4'($urandom());
      slot_open = 4'($urandom());
      slot_rows = {$urandom(), $urandom()};
      slot_stamp = {$urandom(), $urandom()};
      slot_age = {$urandom(), $urandom()};
      time_now = 16'($urandom());
      if (round == 0) begin
        slot_complete = '1;
        slot_open = '1;
        slot_rows = '1;
        slot_stamp = '1;
        slot_age = '1;
        time_now = '1;
      end
      for (int s = 0; s < 4; s++) begin
        expect_read(SLOT_STATE + 12'(4 * s),
                    {slot_stamp[16 * s +: 16], 5'h0, slot_complete[s], slot_open[s], slot_rows[9 * s +: 9]},
                    $sformatf("SLOT_STATE[%0d]", s));
        expect_read(SLOT_AGE + 12'(4 * s), {16'h0, slot_age[16 * s +: 16]}, $sformatf("SLOT_AGE[%0d]", s));
      end
      expect_read(TIME_NOW, {16'h0, time_now}, "TIME");
    end
    end_group("status registers");
  endtask

  task automatic test_calibration();
    logic [31:0] table_data [512];
    begin_group("calibration window");
    begin_case();
    ingest_busy = 1'b1;
    for (int w = 0; w < 512; w++) begin
      table_data[w] = (w == 0) ? 32'hFFFF_FFFF : $urandom();
      expect_write(CAL_TARGET + w, table_data[w]);
      expect_write_ok(CAL + 12'(4 * w), table_data[w], $sformatf("CAL[%0d]", w));
    end
    for (int w = 0; w < 512; w++) begin
      expect_read(CAL + 12'(4 * w), table_data[w], $sformatf("CAL[%0d]", w));
      if (shadow[w] !== table_data[w]) begin
        fail($sformatf("calibration word %0d holds 0x%08x", w, shadow[w]));
      end
    end
    ingest_busy = 1'b0;
    @(posedge clk);
    #1;
    cal_rd_enable = 1'b0;
    $display("apb: %0d ingest reads checked, %0d write cycles held back", port1_checked, hold_cycles);
    end_group("calibration window");
  endtask

  // Hold the ingest on one word for a number of cycles around the macro access of an APB write
  task automatic test_hold_back();
    result_t result;
    int word = 77;
    int held;
    int expected;
    begin_group("calibration write hold-back");
    for (int length = 1; length <= 6; length++) begin
      for (int shift = 0; shift < 3; shift++) begin
        logic [31:0] value = {16'hCA1B, 8'(length), 8'(shift)};
        begin_case();
        expect_write(CAL_TARGET + word, value);
        held = hold_cycles;
        fork
          write_word(CAL + 12'(4 * word), value, result);
          begin
            // Start the reads two, one or no cycles before the access cycle
            if (shift == 0) begin
              wait (u_regs.u_req_sync.stage1);
            end else begin
              wait (u_regs.req_seen);
            end
            if (shift == 2) begin
              @(posedge clk);
            end
            #1;
            cal_rd_enable = 1'b1;
            cal_rd_addr = 9'(word);
            repeat (length) @(posedge clk);
            #1;
            cal_rd_enable = 1'b0;
          end
        join
        expected = (length + shift > 2) ? length + shift - 2 : 0;
        if (!result.done || result.error) begin
          fail("held calibration write ended with an error");
        end
        if (shadow[word] !== value) begin
          fail($sformatf("held calibration write left 0x%08x", shadow[word]));
        end
        if (hold_cycles - held != expected) begin
          fail($sformatf("write held for %0d cycles by %0d ingest reads starting %0d cycles early, expected %0d",
                         hold_cycles - held, length, 2 - shift, expected));
        end
      end
    end

    // Check that a read of the same word and a write of another word pass
    begin_case();
    fork
      read_word(CAL + 12'(4 * word), result);
      begin
        wait (u_regs.req_seen);
        #1;
        cal_rd_enable = 1'b1;
        cal_rd_addr = 9'(word);
        wait (u_regs.state == REGS_ACCESS);
        @(negedge clk);
        if (!cal_enable) begin
          fail("a calibration read was held back by an ingest read");
        end
        @(posedge clk);
        #1;
        cal_rd_enable = 1'b0;
      end
    join
    if (result.data !== shadow[word]) begin
      fail("calibration read beside an ingest read gave the wrong word");
    end
    expect_write(CAL_TARGET + word + 1, 32'h5A5A_0001);
    fork
      write_word(CAL + 12'(4 * (word + 1)), 32'h5A5A_0001, result);
      begin
        wait (u_regs.req_seen);
        #1;
        cal_rd_enable = 1'b1;
        cal_rd_addr = 9'(word);
        wait (u_regs.state == REGS_ACCESS);
        @(negedge clk);
        if (!cal_enable) begin
          fail("a write to another word was held back");
        end
        @(posedge clk);
        #1;
        cal_rd_enable = 1'b0;
      end
    join
    end_group("calibration write hold-back");
  endtask

  task automatic test_unmapped();
    begin_group("unmapped and misaligned addresses");
    begin_case();
    for (int offset = 'h044; offset <= 'h7FC; offset += 4) begin
      expect_refused(offset[2], 12'(offset), "unmapped");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_refused(1'b0, AGE_LIMIT + 12'(offset), "misaligned");
      expect_refused(1'b1, CAL + 12'(offset), "misaligned");
    end
    end_group("unmapped and misaligned addresses");
  endtask

  // Accesses while the clk domain is in reset, and just after it
  task automatic test_clk_reset_access();
    result_t result;
    realtime released;
    int errors_after = 0;
    begin_group("accesses during and after rst_n");
    begin_case();
    @(posedge clk);
    rst_n = 1'b0;
    wait_pclk(2);
    expect_refused(1'b0, AGE_LIMIT, "clk-reset");
    expect_refused(1'b1, AGE_LIMIT, "clk-reset");
    expect_refused(1'b0, CAL, "clk-reset");
    expect_refused(1'b1, CAL + 12'h010, "clk-reset");
    expect_refused(1'b0, ID, "clk-reset");
    wait_pclk(3);
    #7.1;
    rst_n = 1'b1;
    released = $realtime;

    // Start in the first pclk cycle after the release
    next_pclk();
    transfer(1'b0, AGE_LIMIT, '0, result);
    if (!result.done || !result.error) begin
      fail("access in the first pclk cycle after rst_n was not refused");
    end
    forever begin
      if (result.done && !result.error) begin
        break;
      end
      if (result.start > released + 2 * CLK_PERIOD + 2 * PCLK_PERIOD) begin
        fail($sformatf("access starting %0.1f ns after rst_n rose was refused", result.start - released));
        break;
      end
      errors_after++;
      transfer(1'b0, AGE_LIMIT, '0, result);
    end
    if (result.data !== 32'h0400) begin
      fail("first read after rst_n gave the wrong value");
    end
    $display("apb: %0d accesses refused after rst_n rose; the first served one started %0.1f ns after it",
             errors_after + 1, result.start - released);
    end_group("accesses during and after rst_n");
  endtask

  // An access in the first pclk cycle after presetn rises
  task automatic test_presetn_first_access();
    result_t result;
    begin_group("first access after presetn");
    begin_case();
    for (int width = 1; width <= 4; width++) begin
      logic [31:0] value = 32'h0000_3A00 + 32'(width);
      @(posedge pclk);
      #3.0;
      presetn = 1'b0;
      #(width * PCLK_PERIOD);
      presetn = 1'b1;
      next_pclk();
      expect_write(AGE_TARGET, value);
      transfer(1'b1, AGE_LIMIT, value, result);
      if (!result.done || result.error) begin
        fail("write in the first pclk cycle after presetn failed");
      end
      $display("apb: write right after a presetn pulse of %0d cycles took %0d pclk cycles", width, result.cycles);
      next_pclk();
      transfer(1'b0, AGE_LIMIT, '0, result);
      if (result.data !== value) begin
        fail("read after presetn gave the wrong value");
      end
    end
    end_group("first access after presetn");
  endtask

  // presetn while a calibration write waits behind ingest reads, then a new access at once
  // The clk side finishes the write after the next request has arrived. That request must get its own answer.
  task automatic test_presetn_held_write();
    result_t result;
    result_t cut;
    int word = 200;
    begin_group("presetn during a held calibration write");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value = 32'hCB00_0000 + 32'(round);
      logic [31:0] tick = 32'h0000_2F00 + 32'(round);
      bit second_is_write = round[0];
      begin_case();
      expect_write(CAL_TARGET + word, value);
      if (second_is_write) begin
        expect_write(TICK_TARGET, tick);
      end
      @(posedge clk);
      #1;
      cal_rd_enable = 1'b1;
      cal_rd_addr = 9'(word);
      fork
        begin
          next_pclk();
          transfer(1'b1, CAL + 12'(4 * word), value, cut);
          wait (presetn);
          next_pclk();
          transfer(second_is_write, TICK_DIV, tick, result);
        end
        begin
          wait (u_regs.state == REGS_ACCESS);
          repeat (4 + 3 * round) @(posedge clk);
          #2.5;
          presetn = 1'b0;
          #(PCLK_PERIOD);
          presetn = 1'b1;
          wait (bridge_req);
          repeat (6) @(posedge clk);
          #1;
          cal_rd_enable = 1'b0;
        end
      join
      if (cut.done) begin
        fail("held write was not cut by presetn");
      end
      if (!result.done || result.error) begin
        fail("access after presetn ended with an error");
      end else if (!second_is_write && result.data !== register_value(TICK_TARGET)) begin
        fail($sformatf("read after presetn gave 0x%08x, expected 0x%08x", result.data, register_value(TICK_TARGET)));
      end else if (second_is_write && writes[write_key(TICK_TARGET, tick)].landings != 1) begin
        fail("write after presetn ended before it landed");
      end
      wait_pclk(6);
      if (writes[write_key(CAL_TARGET + word, value)].landings != 1) begin
        fail("cut calibration write did not land exactly once");
      end
    end
    end_group("presetn during a held calibration write");
  endtask

  // Latency of plain transfers, over many phases of clk against pclk
  task automatic measure_one(input string name, input bit write, input logic [11:0] addr, input int target);
    result_t result;
    int least = 1000;
    int most = 0;
    for (int round = 0; round < 200; round++) begin
      logic [31:0] value = 32'h0000_3000 + 32'(round);
      wait_pclk($urandom_range(0, 2));
      #($urandom_range(0, 8928) / 1000.0);
      if (write) begin
        expect_write(target, value);
      end
      next_pclk();
      transfer(write, addr, value, result);
      if (!result.done || result.error) begin
        fail($sformatf("%s ended with an error", name));
      end
      least = (result.cycles < least) ? result.cycles : least;
      most = (result.cycles > most) ? result.cycles : most;
    end
    $display("FIGURE apb_%s_cycles_min %0d", name, least);
    $display("FIGURE apb_%s_cycles_max %0d", name, most);
  endtask

  task automatic measure_latency();
    result_t result;
    realtime first;
    begin_group("latency");
    begin_case();
    measure_one("register_read", 1'b0, AGE_LIMIT, AGE_TARGET);
    measure_one("register_write", 1'b1, AGE_LIMIT, AGE_TARGET);
    measure_one("calibration_read", 1'b0, CAL + 12'h100, CAL_TARGET + 64);
    measure_one("calibration_write", 1'b1, CAL + 12'h100, CAL_TARGET + 64);
    next_pclk();
    transfer(1'b0, 12'h7F0, '0, result);
    $display("FIGURE apb_error_cycles %0d", result.cycles);

    // Time a run of back-to-back register reads
    next_pclk();
    first = $realtime;
    for (int i = 0; i < 40; i++) begin
      transfer(1'b0, TICK_DIV, '0, result);
    end
    $display("FIGURE apb_back_to_back_read_ns %0.1f", ($realtime - first) / 40.0);
    end_group("latency");
  endtask

  // Reset sweeps

  typedef struct {
    bit          write;
    logic [11:0] addr;
    int          target;
  } step_t;

  localparam int CAL_A = 5;
  localparam int CAL_B = 6;
  localparam int STEPS = 10;

  step_t steps [STEPS] = '{
    '{1'b1, AGE_LIMIT, AGE_TARGET},
    '{1'b0, TICK_DIV, TICK_TARGET},
    '{1'b1, TICK_DIV, TICK_TARGET},
    '{1'b0, AGE_LIMIT, AGE_TARGET},
    '{1'b0, TICK_DIV, TICK_TARGET},
    '{1'b1, CAL + 12'(4 * CAL_A), CAL_TARGET + CAL_A},
    '{1'b0, CAL + 12'(4 * CAL_B), CAL_TARGET + CAL_B},
    '{1'b1, CAL + 12'(4 * CAL_B), CAL_TARGET + CAL_B},
    '{1'b0, CAL + 12'(4 * CAL_A), CAL_TARGET + CAL_A},
    '{1'b0, AGE_LIMIT, AGE_TARGET}
  };

  int case_number = 0;
  realtime pulse_start = 0.0;
  realtime pulse_end = 0.0;
  int outcome_ok = 0;
  int outcome_error = 0;
  int outcome_cut = 0;
  int outcome_replayed = 0;

  int value_count = 0;

  function automatic logic [31:0] step_value(input int target);
    int index = ++value_count;
    if (target == AGE_TARGET) begin
      return 32'h0000_1000 | 32'(index & 'hFFF);
    end else if (target == TICK_TARGET) begin
      return 32'h0000_2000 | 32'(index & 'hFFF);
    end
    return {4'hC, 12'(case_number), 16'(index)};
  endfunction

  // Run the steps back to back; an access cut by presetn is dropped and the next starts after it
  task automatic run_steps(input bit clk_side);
    result_t result;
    logic [31:0] value;
    longint key;
    int write_count;
    next_pclk();
    for (int i = 0; i < STEPS; i++) begin
      if (!presetn) begin
        wait (presetn);
        next_pclk();
      end
      value = '0;
      if (steps[i].write) begin
        value = step_value(steps[i].target);
        expect_write(steps[i].target, value);
      end
      transfer(steps[i].write, steps[i].addr, value, result);
      if (!result.done) begin
        outcome_cut++;
        if (clk_side) begin
          fail("transfer cut without presetn");
        end
        continue;
      end
      if (clk_side && !result.error && result.start > pulse_start + 2 * PCLK_PERIOD && result.start < pulse_end) begin
        fail($sformatf("step %0d began %0.1f ns into an rst_n pulse and was served", i, result.start - pulse_start));
      end
      if (result.error) begin
        outcome_error++;
        if (!clk_side) begin
          fail($sformatf("step %0d ended with an error during a presetn case", i));
        end
        // The slave decides when it would raise the request, up to three cycles after the setup phase while the
        // last acknowledge falls
        if (result.start < pulse_start - 4 * PCLK_PERIOD || result.start > pulse_end + 2 * CLK_PERIOD + 2 * PCLK_PERIOD) begin
          fail($sformatf("step %0d began %0.1f ns after the start of the rst_n pulse and was refused",
                         i, result.start - pulse_start));
        end
        if (steps[i].write) begin
          writes[write_key(steps[i].target, value)].refused = 1'b1;
        end
        continue;
      end
      outcome_ok++;
      if (steps[i].write) begin
        key = write_key(steps[i].target, value);
        if (writes[key].landings == 0) begin
          fail($sformatf("step %0d: write ended before it landed", i));
        end
      end else if (!held(steps[i].target, result.start, result.finish, result.data)) begin
        fail($sformatf("step %0d: read of 0x%03x gave 0x%08x, which it never held during the transfer",
                       i, steps[i].addr, result.data));
      end
    end
  endtask

  task automatic reset_case(input bit clk_side, input int width, input real offset);
    result_t result;
    int resets_before;
    case_number++;
    begin_case();
    resets_before = clk_resets;
    fork
      begin
        @(posedge pclk);
        #(offset);
        pulse_start = $realtime;
        pulse_end = $realtime + width * (clk_side ? CLK_PERIOD : PCLK_PERIOD);
        if (clk_side) begin
          rst_n = 1'b0;
          #(width * CLK_PERIOD);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          #(width * PCLK_PERIOD);
          presetn = 1'b1;
        end
      end
      run_steps(clk_side);
    join
    wait_pclk(12);

    // Check refused writes, replays and the final state
    foreach (writes[key]) begin
      if (writes[key].refused && writes[key].landings > 0) begin
        fail($sformatf("refused write to target %0d landed", writes[key].target));
      end
      if (writes[key].landings > 1) begin
        outcome_replayed++;
      end
    end
    if (!clk_side && clk_resets != resets_before) begin
      fail("presetn reset the clk domain");
    end
    expect_read(AGE_LIMIT, register_value(AGE_TARGET), "AGE_LIMIT after the case");
    expect_read(TICK_DIV, register_value(TICK_TARGET), "TICK_DIV after the case");
    expect_read(CAL + 12'(4 * CAL_A), shadow[CAL_A], "CAL_A after the case");
    expect_read(CAL + 12'(4 * CAL_B), shadow[CAL_B], "CAL_B after the case");
  endtask

  task automatic reset_sweep(input bit clk_side, input real step, input real span);
    int cases = 0;
    string name = clk_side ? "rst_n pulses of 1 to 10 clk cycles" : "presetn pulses of 1 to 10 pclk cycles";
    begin_group(name);
    outcome_ok = 0;
    outcome_error = 0;
    outcome_cut = 0;
    outcome_replayed = 0;
    ingest_busy = 1'b1;
    for (int width = 1; width <= 10; width++) begin
      for (real offset = 0.0; offset < span; offset += step) begin
        reset_case(clk_side, width, offset);
        cases++;
      end
      $display("apb: width %0d done, %0d cases so far", width, cases);
    end
    ingest_busy = 1'b0;
    @(posedge clk);
    #1;
    cal_rd_enable = 1'b0;
    $display("apb: %0d cases: %0d transfers done, %0d refused, %0d cut; %0d writes applied again after rst_n",
             cases, outcome_ok, outcome_error, outcome_cut, outcome_replayed);
    end_group(name);
  endtask

  // Watchdog
  initial begin
    #200ms;
    $display("apb: watchdog expired");
    $fatal(1, "watchdog");
  end

  initial begin
    real step = 1.9;
    real span = 2200.0;
    if ($value$plusargs("step=%f", step)) begin
      $display("apb: sweep step %0.2f ns", step);
    end
    for (int w = 0; w < 512; w++) begin
      shadow_known[w] = 1'b0;
    end

    // Power up with both resets
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
    remember(AGE_TARGET, {16'h0, age_limit});
    remember(TICK_TARGET, {16'h0, tick_div});

    test_reset_values();
    test_register_writes();
    test_status_registers();
    test_calibration();
    test_hold_back();
    test_unmapped();
    test_clk_reset_access();
    test_presetn_first_access();
    test_presetn_held_write();
    measure_latency();
    reset_sweep(1'b1, step, span);
    reset_sweep(1'b0, step, span);

    $display("apb: %0d passed, %0d failed", groups_passed, groups_failed);
    if (groups_failed != 0) begin
      $fatal(1, "apb unit test failed");
    end
    $finish;
  end

endmodule
