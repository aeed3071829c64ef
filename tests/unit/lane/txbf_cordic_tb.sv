// CORDIC unit bench

module txbf_cordic_tb #(
  parameter bit VECTORING = 1'b1
);

  localparam int TAG_W = 16;
  localparam int LATENCY = 10;
  localparam int MAX_OPS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_vectoring = 1'b0;
  logic signed [17:0] in_x = '0;
  logic signed [17:0] in_y = '0;
  logic [15:0] in_z = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic out_valid;
  logic signed [17:0] out_x;
  logic signed [17:0] out_y;
  logic [15:0] out_z;
  logic [TAG_W-1:0] out_tag;

  always #4464ps clk = ~clk;

  txbf_cordic #(.TAG_W(TAG_W), .VECTORING(VECTORING)) dut (.*);

  // Read the vectors
  logic        op_vectoring [MAX_OPS];
  logic [17:0] op_x [MAX_OPS];
  logic [17:0] op_y [MAX_OPS];
  logic [15:0] op_z [MAX_OPS];
  logic [17:0] want_x [MAX_OPS];
  logic [17:0] want_y [MAX_OPS];
  logic [15:0] want_z [MAX_OPS];
  longint      issue_cycle [MAX_OPS];
  int ops = 0;
  int received = 0;
  int errors = 0;
  longint cycle = 0;
  int x_saturated = 0;
  int y_saturated = 0;

  initial begin
    string path;
    int file;
    int fields;
    int mode;
    int lines = 0;
    int skipped = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file) && ops < MAX_OPS) begin
      fields = $fscanf(file, "%d %h %h %h %h %h %h\n", mode, op_x[ops], op_y[ops], op_z[ops],
                       want_x[ops], want_y[ops], want_z[ops]);
      lines++;
      if (fields == 7 && mode[0] && !VECTORING) begin
        skipped++;
      end else if (fields == 7) begin
        op_vectoring[ops] = mode[0];
        ops++;
      end else if (fields > 0) begin
        $fatal(1, "unparsed line %0d in %s", lines, path);
      end else begin
        break;
      end
    end
    $fclose(file);
    if (ops == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("read %0d operations, left out %0d vectorings for a build without them", ops, skipped);
  end

  // Issue, with random gaps in the second half
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int n = 0; n < ops; n++) begin
      if (n > ops / 2) begin
        while ($urandom_range(3) == 0) begin
          in_valid <= 1'b0;
          @(posedge clk);
        end
      end
      in_valid <= 1'b1;
      in_vectoring <= op_vectoring[n];
      in_x <= op_x[n];
      in_y <= op_y[n];
      in_z <= op_z[n];
      in_tag <= TAG_W'(n);
      @(posedge clk);
      if (n % 5000 == 4999) begin
        $display("issued %0d of %0d", n + 1, ops);
      end
    end
    in_valid <= 1'b0;
  end

  // Check in order, and the latency from the edge that samples in_valid to the one that samples out_valid
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (in_valid) begin
      issue_cycle[in_tag] = cycle;
    end
    if (rst_n && out_valid) begin
      if (received >= ops) begin
        $error("extra output");
        errors++;
      end else begin
        if (out_tag != TAG_W'(received) || out_x != want_x[received] || out_y != want_y[received]
            || out_z != want_z[received]) begin
          if (errors < 10) begin
            $display("MISMATCH op %0d mode %0d in %h %h %h: got %h %h %h tag %0d, want %h %h %h",
                     received, op_vectoring[received], op_x[received], op_y[received], op_z[received],
                     out_x, out_y, out_z, out_tag, want_x[received], want_y[received], want_z[received]);
          end
          errors++;
        end
        if (cycle - issue_cycle[out_tag] != LATENCY) begin
          if (errors < 10) begin
            $display("LATENCY op %0d: %0d cycles", received, cycle - issue_cycle[out_tag]);
          end
          errors++;
        end
        received++;
      end
    end
  end

  // Count the results that leave through the saturation of x or y
  always @(posedge clk) begin
    if (rst_n && dut.valid_last) begin
      if (dut.x_total[21:19] != {3{dut.x_total[21]}}) x_saturated++;
      if (dut.y_total[21:19] != {3{dut.y_total[21]}}) y_saturated++;
    end
  end

  initial begin
    wait (ops > 0);
    wait (received == ops);
    repeat (20) @(posedge clk);
    $display("FIGURE cordic_latency %0d", LATENCY);
    $display("saturated %0d results in x and %0d in y", x_saturated, y_saturated);
    if (x_saturated == 0 || y_saturated == 0) begin
      $error("no operation reached the saturation of x or y");
      errors++;
    end
    if (errors == 0) begin
      $display("CORDIC PASS %0d operations", received);
    end else begin
      $fatal(1, "CORDIC FAIL %0d of %0d operations wrong", errors, received);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog: %0d of %0d outputs", received, ops);
  end

endmodule
