// Gram unit testbench

`timescale 1ns / 1ps

module txbf_gram_tb;
  import txbf_pkg::*;

  localparam int LANES = 3;
  localparam int LATENCY = 9;
  localparam int MAX_TONES = 4096;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_enable = 1'b0;
  logic              h_valid = 1'b0;
  logic [6:0]        h_tone = '0;
  logic [1:0]        h_lane = '0;
  logic [383:0]      h_data = '0;
  logic [LANES-1:0]  g_valid;
  logic [6:0]        g_tone;
  logic [GRAM_W-1:0] g_data;

  txbf_gram #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .h_valid     (h_valid),
    .h_tone      (h_tone),
    .h_lane      (h_lane),
    .h_data      (h_data),
    .g_valid     (g_valid),
    .g_tone      (g_tone),
    .g_data      (g_data)
  );

  always #4.464 clk = ~clk;

  // Vectors from the model
  logic [383:0]      channel [MAX_TONES];
  logic [GRAM_W-1:0] expected [MAX_TONES];
  int tone_count;

  task automatic read_vectors();
    string path;
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "gram bench: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "gram bench: cannot open %s", path);
    end
    tone_count = 0;
    while (!$feof(file) && tone_count < MAX_TONES) begin
      fields = $fscanf(file, "%h %h\n", channel[tone_count], expected[tone_count]);
      if (fields == 2 && !$isunknown({channel[tone_count], expected[tone_count]})) begin
        tone_count++;
      end else if (fields != -1) begin
        $fatal(1, "gram bench: unreadable line %0d in %s", tone_count + 1, path);
      end
    end
    $fclose(file);
    if (tone_count == 0) begin
      $fatal(1, "gram bench: no vectors in %s", path);
    end
    $display("gram bench: %0d tones from %s", tone_count, path);
  endtask

  // Scoreboard
  typedef struct {
    int cycle;
    int index;
    logic [1:0] lane;
    logic [6:0] tone;
  } pending_t;

  pending_t pending [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int dropped = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("gram bench: ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // Check the outputs in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if ($isunknown(g_valid) || (g_valid != '0 && $isunknown({g_tone, g_data}))) begin
        fail("unknown value on an output");
      end
      if (g_valid != '0) begin
        if ($countones(g_valid) != 1) begin
          fail($sformatf("g_valid %b is not one-hot", g_valid));
        end
        if (pending.size() == 0) begin
          fail("g_valid with no tone in flight");
        end else begin
          pending_t head;
          head = pending.pop_front();
          if (head.cycle != cycle) begin
            fail($sformatf("tone %0d out at cycle %0d, expected %0d", head.index, cycle, head.cycle));
          end
          if (g_valid != LANES'(1) << head.lane) begin
            fail($sformatf("tone %0d on g_valid %b, expected lane %0d", head.index, g_valid, head.lane));
          end
          if (g_tone != head.tone) begin
            fail($sformatf("tone %0d has g_tone %0d, expected %0d", head.index, g_tone, head.tone));
          end
          if (g_data != expected[head.index]) begin
            for (int n = 0; n < 16; n++) begin
              if (g_data[18*n +: 18] != expected[head.index][18*n +: 18]) begin
                fail($sformatf("tone %0d word %0d is %h, expected %h", head.index, n,
                               g_data[18*n +: 18], expected[head.index][18*n +: 18]));
              end
            end
          end
          checked++;
        end
      end else if (pending.size() != 0 && pending[0].cycle <= cycle) begin
        fail($sformatf("tone %0d missing at cycle %0d", pending[0].index, pending[0].cycle));
        void'(pending.pop_front());
      end
    end else if (g_valid != '0) begin
      fail("g_valid during reset");
    end
  end

  // Stimulus
  task automatic idle_inputs();
    h_valid = 1'b0;
    h_tone = 7'($urandom);
    h_lane = 2'($urandom);
    for (int word = 0; word < 12; word++) begin
      h_data[32*word +: 32] = $urandom;
    end
  endtask

  task automatic send(input int index);
    pending_t entry;
    h_valid = 1'b1;
    h_tone = 7'(index);
    h_lane = 2'($urandom_range(LANES - 1));
    h_data = channel[index];
    entry.cycle = cycle + 1 + LATENCY;
    entry.index = index;
    entry.lane = h_lane;
    entry.tone = h_tone;
    pending.push_back(entry);
  endtask

  task automatic wait_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      idle_inputs();
    end
  endtask

  int next;
  int gap;
  int reset_at;
  int test_mode;

  initial begin
    read_vectors();
    if (!$value$plusargs("test_enable=%d", test_mode)) begin
      test_mode = 0;
    end
    idle_inputs();
    reset_at = (tone_count > 8) ? tone_count / 2 : -1;

    // Come out of reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("gram bench: reset released, test_enable mode %0d", test_mode);

    // Send every tone, mostly back to back, and reset once with tones in flight
    next = 0;
    while (next < tone_count) begin
      @(posedge clk);
      #1;
      idle_inputs();
      test_enable = (test_mode == 1) || (test_mode == 2 && $urandom_range(1) == 1);

      if (next == reset_at) begin
        for (int n = 0; n < 3; n++) begin
          send(next);
          next++;
          wait_cycles(3);
          @(posedge clk);
          #1;
          idle_inputs();
        end
        wait_cycles($urandom_range(0, 3));
        dropped = pending.size();
        $display("gram bench: reset with %0d tones in flight at cycle %0d", dropped, cycle);
        rst_n = 1'b0;
        pending.delete();
        wait_cycles(3);
        rst_n = 1'b1;
        $display("gram bench: tone in the first cycle after reset");
      end

      send(next);
      next++;
      if (next % 500 == 0) begin
        $display("gram bench: %0d tones sent, %0d checked", next, checked);
      end

      gap = ($urandom_range(3) == 0) ? $urandom_range(4, 12) : 4;
      wait_cycles(gap - 1);
    end

    wait_cycles(LATENCY + 4);
    if (pending.size() != 0) begin
      fail($sformatf("%0d tones never came out", pending.size()));
    end
    $display("gram bench: %0d tones checked, %0d dropped by the reset, %0d errors", checked, dropped, errors);
    if (errors == 0 && (dropped != 0 || reset_at < 0) && checked == tone_count - dropped) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20.0 * 8.928 * (MAX_TONES + 100));
    $display("gram bench: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
