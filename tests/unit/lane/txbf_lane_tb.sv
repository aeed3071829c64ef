// Rotation lane unit bench

module txbf_lane_tb;
  import txbf_pkg::*;

  localparam int MAX_TONES = 256;
  localparam int CREDITS = 3;

  // Name the ways a tone is sent (vector field 4)
  localparam int SEND_FREE = 0;
  localparam int SEND_ALONE = 1;
  localparam int SEND_AFTER_RESET = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic g_valid = 1'b0;
  logic [6:0] g_tone = '0;
  logic [GRAM_W-1:0] g_data = '0;
  logic credit;
  logic res_valid;
  logic [6:0] res_tone;
  logic [RESULT_W-1:0] res_data;
  logic res_take = 1'b0;

  always #4464ps clk = ~clk;

  txbf_lane dut (.*);

  // Read the vectors
  int          tone_number [MAX_TONES];
  int          tone_gap [MAX_TONES];
  int          tone_delay [MAX_TONES];
  int          tone_send [MAX_TONES];
  logic [GRAM_W-1:0]   tone_gram [MAX_TONES];
  logic [RESULT_W-1:0] tone_result [MAX_TONES];
  int tones = 0;

  initial begin
    string path;
    int file;
    int fields;
    logic [17:0] word;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (tones < MAX_TONES) begin
      fields = $fscanf(file, "%d %d %d %d", tone_number[tones], tone_gap[tones], tone_delay[tones],
                       tone_send[tones]);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || tone_send[tones] > SEND_AFTER_RESET) begin
        $fatal(1, "unparsed line %0d in %s", tones + 1, path);
      end
      for (int n = 0; n < 16; n++) begin
        if ($fscanf(file, "%h", word) != 1) begin
          $fatal(1, "short Gram on line %0d", tones + 1);
        end
        tone_gram[tones][18*n +: 18] = word;
      end
      for (int n = 0; n < 36; n++) begin
        if ($fscanf(file, "%h", word) != 1) begin
          $fatal(1, "short result on line %0d", tones + 1);
        end
        tone_result[tones][18*n +: 18] = word;
      end
      tones++;
    end
    $fclose(file);
    if (tones == 0) begin
      $fatal(1, "no tones in %s", path);
    end
    if ($test$plusargs("test_enable")) begin
      test_enable = 1'b1;
    end
    $display("read %0d tones, test_enable %0d", tones, test_enable);
  end

  // Count cycles and credits
  longint cycle = 0;
  longint sent_cycle [MAX_TONES];
  longint result_cycle [MAX_TONES];
  bit     compared [MAX_TONES];
  int credits = CREDITS;
  int sent = 0;
  int received = 0;
  int errors = 0;
  longint gate_open_cycles = 0;
  longint wait_cycles = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 1 && ($isunknown({credit, res_valid}) || (res_valid && $isunknown(res_tone)))) begin
      $error("unknown control output");
      errors++;
    end
    if (rst_n) begin
      if (g_valid) begin
        sent_cycle[sent] = cycle;
        credits = credits - 1;
        sent = sent + 1;
      end
      if (credit) begin
        credits = credits + 1;
      end
      if (credits > CREDITS) begin
        $error("credit returned beyond %0d", CREDITS);
        errors++;
      end
      gate_open_cycles += longint'(dut.gate_enable);
      wait_cycles += longint'(res_valid && (dut.state[0] == dut.DONE || dut.state[1] == dut.DONE));
    end else if (credit || res_valid) begin
      $error("credit or res_valid during reset");
      errors++;
    end
  end

  // Send tones as credits and the schedule allow. The tone goes through a register on clk, as
  // it comes from the Gram unit, so the gated lane clock meets it as it meets the chip's own registers.
  logic send_valid = 1'b0;
  logic [6:0] send_tone = '0;
  logic [GRAM_W-1:0] send_data = '0;

  always_ff @(posedge clk) begin
    g_valid <= send_valid;
    g_tone <= send_tone;
    g_data <= send_data;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1ns;
  endtask

  // Reset in mid-traffic. The tones in the lane are lost, and the next one arrives in the
  // first cycle after the release.
  task automatic reset_lane(input int next);
    #2ns;
    rst_n = 1'b0;
    $display("cycle %0d: reset with %0d tones in the lane", cycle, sent - received);
    repeat (3) next_cycle();
    credits = CREDITS;
    sent = next;
    received = next;
    send_valid = 1'b1;
    send_tone = 7'(tone_number[next]);
    send_data = tone_gram[next];
    next_cycle();
    send_valid = 1'b0;
    send_data = 'x;
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    for (int n = 0; n < tones; n++) begin
      if (tone_send[n] == SEND_ALONE) begin
        while (received < n) begin
          next_cycle();
        end
      end
      repeat (tone_gap[n] > 1 ? tone_gap[n] - 1 : 0) next_cycle();
      if (tone_send[n] == SEND_AFTER_RESET) begin
        reset_lane(n);
        continue;
      end
      while (credits == 0 || g_valid) begin
        next_cycle();
      end
      send_valid = 1'b1;
      send_tone = 7'(tone_number[n]);
      send_data = tone_gram[n];
      next_cycle();
      send_valid = 1'b0;
      send_data = 'x;
    end
  end

  // Take results, late where the vectors say so, and compare them in order
  int hold = 0;

  always @(posedge clk) begin
    res_take <= 1'b0;
    if (!rst_n) begin
      hold = 0;
    end else if (res_valid && !res_take) begin
      if (hold == 0) begin
        result_cycle[received] = cycle;
        compared[received] = 1'b1;
        if (received >= sent) begin
          $error("result with no tone outstanding");
          errors++;
        end else if (res_tone != 7'(tone_number[received]) || res_data !== tone_result[received]) begin
          errors++;
          $display("MISMATCH tone %0d (line %0d)", res_tone, received + 1);
          for (int n = 0; n < 36; n++) begin
            if (res_data[18*n +: 18] !== tone_result[received][18*n +: 18]) begin
              $display("  word %0d: got %h want %h", n, res_data[18*n +: 18], tone_result[received][18*n +: 18]);
            end
          end
        end
        hold = tone_delay[received] + 1;
      end
      hold = hold - 1;
      if (hold == 0) begin
        res_take <= 1'b1;
        received = received + 1;
        if (received % 8 == 0) begin
          $display("cycle %0d: %0d of %0d tones compared", cycle, received, tones);
        end
      end
    end
  end

  // Report figures and the verdict
  initial begin
    longint latency;
    longint least_latency;
    longint most_latency;
    longint interval;
    int first_sustained;
    wait (tones > 0);
    wait (received == tones);
    repeat (10) @(posedge clk);
    least_latency = 1 << 30;
    most_latency = 0;
    for (int n = 0; n < tones; n++) begin
      if (tone_send[n] == SEND_ALONE && compared[n]) begin
        latency = result_cycle[n] - sent_cycle[n];
        least_latency = latency < least_latency ? latency : least_latency;
        most_latency = latency > most_latency ? latency : most_latency;
      end
    end

    // The two streams finish half a slot apart, so average over whole pairs
    first_sustained = tones - 9;
    interval = (result_cycle[tones - 1] - result_cycle[first_sustained]) / (tones - 1 - first_sustained);
    $display("FIGURE lane_latency_min %0d", least_latency);
    $display("FIGURE lane_latency_max %0d", most_latency);
    $display("FIGURE lane_tone_interval %0d", interval);
    $display("FIGURE lane_result_wait_cycles %0d", wait_cycles);
    $display("FIGURE lane_gate_open_percent %0d", gate_open_cycles * 100 / cycle);
    if (wait_cycles == 0) begin
      $error("no stream ever waited for the result buffer");
      errors++;
    end
    if (credits != CREDITS) begin
      $error("%0d credits at the end, not %0d", credits, CREDITS);
      errors++;
    end
    if (errors == 0) begin
      $display("LANE PASS %0d tones", received);
    end else begin
      $fatal(1, "LANE FAIL %0d errors in %0d tones", errors, received);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog: %0d of %0d tones sent, %0d compared", sent, tones, received);
  end

endmodule
