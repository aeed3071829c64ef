// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam int PEEKS = 32;
  localparam int SHIFTS = LONGEST + MARGIN;
  localparam int FUNCTIONAL_CYCLES = 8;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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

  // Both clocks run at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Patterns
  bit [SHIFTS-1:0] load [CHAINS];
  bit [SHIFTS-1:0] unload [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  logic [LONGEST-1:0] held [CHAINS];
  int errors [CHAINS];
  int misplaced [CHAINS];
  int seed = 1;
  string unknown_list;
  int unknown_file = 0;

  // Draw one pseudo-random stream for each chain
  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fill(ref bit [SHIFTS-1:0] pattern [CHAINS], input int salt);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e3779b9 * (chain + 1) ^ seed * 32'h85ebca6b ^ salt;
      if (state == 0) state = 1;
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[31];
      end
    end
  endtask

  task automatic randomize_inputs();
    ch_valid = $urandom;
    ch_row = {$urandom, $urandom, $urandom};
    ch_tone = $urandom;
    ch_ant = $urandom;
    ch_slot = $urandom;
    st_ready = $urandom;
    req_valid = $urandom;
    req_slot = $urandom;
    sts_ready = $urandom;
    apb_psel = $urandom;
    apb_penable = $urandom;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // Wait for the drive point of the next cycle
  // Inputs change a quarter period after the falling edge, so a falling-edge flop at the head of a chain
  // takes the bit half a cycle before the rising-edge flops behind it, and the chain length stays the latency.
  task automatic next_cycle();
    @(negedge clk);
    #(PERIOD / 4);
  endtask

  // Check that each flop holds the bit of its position in the chain list
  // After m shifts the flop at position p holds pattern bit m - 1 - p, so a flop that sits elsewhere in
  // its chain than the list says is caught even where the chain length is right.
  task automatic check_positions(int m, const ref bit [SHIFTS-1:0] pattern [CHAINS]);
    peek_chains(held);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (held[chain][position] !== pattern[chain][m - 1 - position]) begin
          if (misplaced[chain] < 3) begin
            $display("scan: chain %0d position %0d after %0d shifts holds %b, expected %b", chain, position, m,
                     held[chain][position], pattern[chain][m - 1 - position]);
          end
          misplaced[chain]++;
        end
      end
    end
  endtask

  // Shift one pattern in while the chains unload, and check each chain's output
  // Output bit m of a chain is pattern bit m - length, or for m < length the content it held, which is kept.
  task automatic shift(string phase, const ref bit [SHIFTS-1:0] pattern [CHAINS]);
    for (int m = 0; m < SHIFTS; m++) begin
      next_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][m];
      end
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        if (m < length) begin
          captured[chain][length - 1 - m] = scan_out[chain];
        end else if (scan_out[chain] !== pattern[chain][m - length]) begin
          if (errors[chain] < 3) begin
            $display("scan: chain %0d %s shift %0d: scan_out %b, expected %b", chain, phase, m, scan_out[chain],
                     pattern[chain][m - length]);
          end
          errors[chain]++;
        end
      end
      if (m >= SHIFTS - PEEKS) check_positions(m, pattern);
      if (m % 256 == 255 || m == SHIFTS - 1) $display("scan: %s shift %0d of %0d", phase, m + 1, SHIFTS);
    end
  endtask

  initial begin
    int failed;
    int unknown;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    $display("scan: %0d chains, longest %0d flops, %0d shifts a load, seed %0d", CHAINS, LONGEST, SHIFTS, seed);
    fill(load, 0);
    fill(unload, 32'h5bd1e995);
    foreach (errors[chain]) begin
      errors[chain] = 0;
      misplaced[chain] = 0;
    end

    // Run a few functional cycles from the random start
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      next_cycle();
      randomize_inputs();
    end

    // Enter shift mode with the functional inputs held
    next_cycle();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("scan: shift mode at %0t", $realtime);
    shift("load", load);
    unknown = 0;
    foreach (captured[chain]) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        unknown += $isunknown(captured[chain][position]);
      end
    end
    $display("scan: %0d bits of the functional state unknown before the load", unknown);

    // Capture once
    next_cycle();
    scan_en = 1'b0;
    next_cycle();
    scan_en = 1'b1;
    $display("scan: capture at %0t", $realtime);
    shift("unload", unload);

    // Report each chain
    // A capture that only shifted once more would mean scan_en never left the flops.
    failed = 0;
    unknown = 0;
    if ($value$plusargs("unknown_list=%s", unknown_list)) unknown_file = $fopen(unknown_list, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int changed = 0;
      automatic int chain_unknown = 0;
      for (int position = 0; position < length; position++) begin
        automatic logic shifted = position == 0 ? load[chain][SHIFTS - 1] : load[chain][SHIFTS - position];
        if ($isunknown(captured[chain][position])) begin
          chain_unknown++;
          if (unknown_file != 0) $fdisplay(unknown_file, "%0d\t%0d", chain, position);
        end
        else if (captured[chain][position] !== shifted) changed++;
      end
      unknown += chain_unknown;
      if (errors[chain] == 0 && changed == 0) begin
        $display("scan: chain %0d captured no functional value", chain);
        errors[chain]++;
      end
      $display("scan: chain %0d %s, %0d flops on %s, %0d mismatches, %0d misplaced, capture changed %0d and left %0d unknown",
               chain, errors[chain] + misplaced[chain] == 0 ? "PASS" : "FAIL", length, CHAIN_ON_PCLK[chain] ? "pclk" : "clk",
               errors[chain], misplaced[chain], changed, chain_unknown);
      if (errors[chain] + misplaced[chain] != 0) failed++;
    end
    if (unknown_file != 0) $fclose(unknown_file);
    $display("scan: %0d captured bits unknown", unknown);
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan: %0d chains failed", failed);
    $finish;
  end

endmodule
