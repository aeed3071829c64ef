// Output stage testbench

`timescale 1ns / 1ps

module txbf_output_tb #(
  parameter int LANES = 3
);
  import txbf_pkg::*;

  localparam int MAX_TONES = 2048;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      test_enable = 1'b0;
  logic                      station_start = 1'b0;
  logic [6:0]                station_tones = '0;
  logic [LANES-1:0]          res_valid = '0;
  logic [LANES*7-1:0]        res_tone = '0;
  logic [LANES*RESULT_W-1:0] res_data = '0;
  logic [LANES-1:0]          res_take;
  logic                      st_valid;
  logic                      st_ready = 1'b0;
  logic [79:0]               st_data;
  logic                      st_last;
  logic                      station_done;

  txbf_output #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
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

  always #4.464 clk = ~clk;

  // Vectors from the model
  logic [RESULT_W-1:0] result [MAX_TONES];
  logic [79:0]         beat [MAX_TONES][4];
  int vector_count;

  task automatic read_vectors();
    string path;
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "output bench: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "output bench: cannot open %s", path);
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAX_TONES) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", result[vector_count], beat[vector_count][0],
                       beat[vector_count][1], beat[vector_count][2], beat[vector_count][3]);
      if (fields == 5) begin
        vector_count++;
      end else if (fields != -1) begin
        $fatal(1, "output bench: unreadable line %0d in %s", vector_count + 1, path);
      end
    end
    $fclose(file);
    if (vector_count < 128) begin
      $fatal(1, "output bench: %0d vectors in %s, 128 needed", vector_count, path);
    end
    $display("output bench: LANES %0d, %0d tones from %s", LANES, vector_count, path);
  endtask

  // Station under test
  int cycle = 0;
  int errors = 0;
  int base = 0;
  int tones = 0;
  int beats_sent = 0;
  int beats_seen = 0;
  int takes = 0;
  bit station_open = 1'b0;
  bit done_due = 1'b0;
  int ready_percent = 100;
  int tone_zero_cycle = 0;
  int tone_last_cycle = 0;
  int delay_most = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("output bench: ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // Lane result buffers: the next tone of each lane and the cycle from which it is offered
  int lane_tone [LANES];
  int lane_from [LANES];
  logic [LANES-1:0] taken;

  task automatic offer(input int lane);
    if (lane_tone[lane] < tones) begin
      res_valid[lane] = 1'b1;
      res_tone[7*lane +: 7] = 7'(lane_tone[lane]);
      res_data[RESULT_W*lane +: RESULT_W] = result[(base + lane_tone[lane]) % vector_count];
    end else begin
      res_valid[lane] = 1'b0;
    end
  endtask

  task automatic scramble(input int lane);
    res_valid[lane] = 1'b0;
    res_tone[7*lane +: 7] = 7'($urandom);
    for (int word = 0; word < RESULT_W / 18; word++) begin
      res_data[RESULT_W*lane + 18*word +: 18] = 18'($urandom);
    end
  endtask

  // Sample the handshakes in the middle of each cycle
  logic [79:0] held_data;
  bit held = 1'b0;

  always @(negedge clk) begin
    cycle++;
    taken = res_take;
    if (!rst_n) begin
      if (st_valid || res_take != '0 || station_done) begin
        fail("output active during reset");
      end
      held = 1'b0;
    end else begin
      // No unknown value on the ports after reset
      if ($isunknown({st_valid, st_last, st_data, station_done, res_take})) begin
        fail("unknown value on an output");
      end

      // Lane handshake
      if ($countones(res_take) > 1) begin
        fail($sformatf("res_take %b takes several lanes", res_take));
      end
      if ((res_take & ~res_valid) != '0) begin
        fail($sformatf("res_take %b without res_valid %b", res_take, res_valid));
      end

      // Beats stay put until taken
      if (held && (!st_valid || st_data != held_data)) begin
        fail("st_valid or st_data changed before the beat was taken");
      end
      held = st_valid && !st_ready;
      held_data = st_data;

      // Beat order and contents
      if (st_valid && st_ready) begin
        int tone;
        int column;
        tone = beats_seen / 4;
        column = beats_seen % 4;
        if (!station_open || tone >= tones) begin
          fail("beat with no station");
        end else begin
          if (st_data != beat[(base + tone) % vector_count][column]) begin
            fail($sformatf("tone %0d column %0d is %h, expected %h", tone, column, st_data,
                           beat[(base + tone) % vector_count][column]));
          end
          if (st_last != (beats_seen == 4 * tones - 1)) begin
            fail($sformatf("st_last %0d on tone %0d column %0d", st_last, tone, column));
          end
        end
        if (column == 0 && tone == 0) begin
          tone_zero_cycle = cycle;
        end
        if (column == 0 && tone == tones - 1) begin
          tone_last_cycle = cycle;
        end
        beats_seen++;
      end

      // Station end, one cycle after the last beat is taken
      if (station_done != done_due) begin
        fail($sformatf("station_done %0d, expected %0d", station_done, done_due));
      end
      done_due = st_valid && st_ready && st_last;
      if (station_done) begin
        station_open = 1'b0;
      end
    end
  end

  // Drive lanes and st_ready just after each edge
  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        scramble(lane);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken[lane]) begin
          takes++;
          lane_tone[lane] += LANES;
          lane_from[lane] = cycle + $urandom_range(delay_most);
          scramble(lane);
        end
        if (cycle >= lane_from[lane]) begin
          offer(lane);
        end
      end
    end
    st_ready = ($urandom_range(99) < ready_percent);
  end

  // Start a station of n tones on the next vectors
  task automatic start_station(input int count);
    base = (base + tones) % vector_count;
    tones = count;
    beats_seen = 0;
    station_open = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tone[lane] = lane;
      lane_from[lane] = cycle + $urandom_range(delay_most);
    end
    station_start = 1'b1;
    station_tones = 7'(count);
    @(posedge clk);
    #2;
    station_start = 1'b0;
    station_tones = 7'($urandom);
  endtask

  task automatic finish_station(input string name);
    int start_cycle;
    int timeout;
    start_cycle = cycle;
    timeout = 400 * tones + 2000;
    while (station_open && cycle - start_cycle < timeout) begin
      @(posedge clk);
    end
    if (station_open) begin
      fail($sformatf("%s: station of %0d tones not done after %0d cycles, %0d beats", name, tones, timeout,
                     beats_seen));
      station_open = 1'b0;
    end else if (beats_seen != 4 * tones) begin
      fail($sformatf("%s: %0d beats for %0d tones", name, beats_seen, tones));
    end
    repeat (5) @(posedge clk);
    #2;
    if (st_valid) begin
      fail($sformatf("%s: beat after the station", name));
    end
    $display("output bench: %s, %0d tones in %0d cycles, %0d errors so far", name, tones,
             cycle - start_cycle, errors);
  endtask

  // Hold st_ready low for a while, and count the results taken meanwhile
  task automatic stall(input int length);
    int taken_before;
    ready_percent = 0;
    repeat (60) @(posedge clk);
    taken_before = takes;
    repeat (length) @(posedge clk);
    if (takes != taken_before) begin
      fail($sformatf("%0d results taken while the port stalled", takes - taken_before));
    end
    ready_percent = 100;
  endtask

  int test_mode;
  int first_beat;
  int start;

  initial begin
    read_vectors();
    if (!$value$plusargs("test_enable=%d", test_mode)) begin
      test_mode = 0;
    end
    test_enable = (test_mode == 1);
    for (int lane = 0; lane < LANES; lane++) begin
      scramble(lane);
      lane_tone[lane] = 0;
      lane_from[lane] = 0;
    end
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Latency of one tone and throughput with every result waiting and st_ready high
    delay_most = 0;
    ready_percent = 100;
    start = cycle;
    start_station(1);
    wait (st_valid);
    first_beat = cycle;
    finish_station("one tone");
    $display("FIGURE output_first_beat_cycles %0d", first_beat - start);
    start = cycle;
    start_station(114);
    finish_station("114 tones waiting");
    $display("FIGURE output_cycles_per_tone %0.1f", real'(tone_last_cycle - tone_zero_cycle) / 113.0);

    // Random lane delays and back-pressure
    delay_most = 60;
    ready_percent = 50;
    start_station(114);
    finish_station("random delays, half ready");
    ready_percent = 10;
    start_station(56);
    finish_station("random delays, 10% ready");
    ready_percent = 90;
    for (int count = 1; count <= 5; count++) begin
      start_station(count);
      finish_station("short station");
    end

    // Long stall in mid-station
    delay_most = 0;
    ready_percent = 100;
    start_station(114);
    repeat (200) @(posedge clk);
    stall(400);
    finish_station("stalled 460 cycles");

    // Reset in mid-station, then a station in the first cycle after it
    ready_percent = 70;
    delay_most = 20;
    start_station(114);
    repeat (300) @(posedge clk);
    #2;
    rst_n = 1'b0;
    station_open = 1'b0;
    done_due = 1'b0;
    $display("output bench: reset after %0d beats", beats_seen);
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    start_station(56);
    finish_station("after reset");

    $display("output bench: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8.928 * 400000);
    $display("output bench: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
