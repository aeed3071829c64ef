// Pipelined CORDIC

module txbf_cordic #(
  parameter int TAG_W = 8,
  localparam int LATENCY = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_vectoring,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic        [15:0] in_z,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic        [15:0] out_z,
  output logic [TAG_W-1:0]   out_tag
);

  // Two guard bits, and headroom for the gain of 1.65 on a vector of length sqrt(2)
  localparam int WIDE = 22;
  localparam int PAIRS = 6;

  localparam logic [15:0] ATAN [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  typedef logic signed [WIDE-1:0] wide_t;

  typedef struct packed {
    wide_t       x;
    wide_t       y;
    logic [15:0] z;
  } point_t;

  // Step one iteration, i = 0 to 13
  function automatic point_t iterate(input logic vectoring, input point_t in, input int i);
    point_t out;
    logic up;
    logic down;
    wide_t x_shift;
    wide_t y_shift;
    up = vectoring ? in.y[WIDE-1] : ~in.z[15];
    down = ~up;
    x_shift = in.y >>> i;
    y_shift = in.x >>> i;
    out.x = in.x + (x_shift ^ {WIDE{up}}) + wide_t'(up);
    out.y = in.y + (y_shift ^ {WIDE{down}}) + wide_t'(down);
    out.z = up ? in.z - ATAN[i] : in.z + ATAN[i];
    return out;
  endfunction

  // Add three vectors bit by bit, carry part
  function automatic wide_t carry_of(input wide_t a, input wide_t b, input wide_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Register the operation
  logic             valid_in;
  logic             vectoring_in;
  logic [TAG_W-1:0] tag_in;
  logic signed [17:0] x_in;
  logic signed [17:0] y_in;
  logic [15:0]      z_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    vectoring_in <= in_vectoring;
    tag_in <= in_tag;
    x_in <= in_x;
    y_in <= in_y;
    z_in <= in_z;
  end

  // Turn into the right half plane
  wide_t  x_start;
  wide_t  y_start;
  point_t turned;
  logic   flip;

  always_comb begin
    flip = vectoring_in ? x_in[17] : (z_in[15] ^ z_in[14]);
    x_start = wide_t'(x_in) <<< 2;
    y_start = wide_t'(y_in) <<< 2;
    turned.x = flip ? -x_start : x_start;
    turned.y = flip ? -y_start : y_start;
    turned.z = {z_in[15] ^ flip, z_in[14:0]};
  end

  // Iterate: stage 0 runs iteration 0, stage k iterations 2k-1 and 2k
  // The mode is held three times, one copy each for the x, y and z halves of an iteration,
  // so that no direction signal drives all 60 bits of a stage.
  logic             valid_pipe [PAIRS+1];
  logic [2:0]       vectoring_pipe [PAIRS+1];
  logic [TAG_W-1:0] tag_pipe [PAIRS+1];
  point_t           point_pipe [PAIRS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe[0] <= 1'b0;
    end else begin
      valid_pipe[0] <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    vectoring_pipe[0] <= {3{vectoring_in}};
    tag_pipe[0] <= tag_in;
    point_pipe[0] <= iterate(vectoring_in, turned, 0);
  end

  for (genvar k = 1; k <= PAIRS; k++) begin : g_pair
    point_t middle;
    point_t last_of_pair;

    always_comb begin
      middle.x = iterate(vectoring_pipe[k-1][0], point_pipe[k-1], 2 * k - 1).x;
      middle.y = iterate(vectoring_pipe[k-1][1], point_pipe[k-1], 2 * k - 1).y;
      middle.z = iterate(vectoring_pipe[k-1][2], point_pipe[k-1], 2 * k - 1).z;
      last_of_pair.x = iterate(vectoring_pipe[k-1][0], middle, 2 * k).x;
      last_of_pair.y = iterate(vectoring_pipe[k-1][1], middle, 2 * k).y;
      last_of_pair.z = iterate(vectoring_pipe[k-1][2], middle, 2 * k).z;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe[k] <= 1'b0;
      end else begin
        valid_pipe[k] <= valid_pipe[k-1];
      end
    end

    always_ff @(posedge clk) begin
      vectoring_pipe[k] <= vectoring_pipe[k-1];
      tag_pipe[k] <= tag_pipe[k-1];
      point_pipe[k] <= last_of_pair;
    end
  end

  // Run the last iteration and start the inverse gain in carry-save form
  // x/K + 2 = x/2 + x/8 + ~(x/64) + ~(x/512) + ~(x/8192) + 5, the 5 taking the three
  // complements to negations and adding the rounding half of round(x, 2).
  point_t last;
  wide_t  x_terms [5];
  wide_t  y_terms [5];
  wide_t  x_sum_a;
  wide_t  x_carry_a;
  wide_t  x_sum_b;
  wide_t  x_carry_b;
  wide_t  y_sum_a;
  wide_t  y_carry_a;
  wide_t  y_sum_b;
  wide_t  y_carry_b;
  localparam wide_t GAIN_CONSTANT = 22'sd5;

  always_comb begin
    last.x = iterate(vectoring_pipe[PAIRS][0], point_pipe[PAIRS], 13).x;
    last.y = iterate(vectoring_pipe[PAIRS][1], point_pipe[PAIRS], 13).y;
    last.z = iterate(vectoring_pipe[PAIRS][2], point_pipe[PAIRS], 13).z;
    x_terms[0] = last.x >>> 1;
    x_terms[1] = last.x >>> 3;
    x_terms[2] = ~(last.x >>> 6);
    x_terms[3] = ~(last.x >>> 9);
    x_terms[4] = ~(last.x >>> 13);
    y_terms[0] = last.y >>> 1;
    y_terms[1] = last.y >>> 3;
    y_terms[2] = ~(last.y >>> 6);
    y_terms[3] = ~(last.y >>> 9);
    y_terms[4] = ~(last.y >>> 13);
    x_sum_a = x_terms[0] ^ x_terms[1] ^ x_terms[2];
    x_carry_a = carry_of(x_terms[0], x_terms[1], x_terms[2]);
    x_sum_b = x_terms[3] ^ x_terms[4] ^ GAIN_CONSTANT;
    x_carry_b = carry_of(x_terms[3], x_terms[4], GAIN_CONSTANT);
    y_sum_a = y_terms[0] ^ y_terms[1] ^ y_terms[2];
    y_carry_a = carry_of(y_terms[0], y_terms[1], y_terms[2]);
    y_sum_b = y_terms[3] ^ y_terms[4] ^ GAIN_CONSTANT;
    y_carry_b = carry_of(y_terms[3], y_terms[4], GAIN_CONSTANT);
  end

  logic             valid_gain;
  logic [TAG_W-1:0] tag_gain;
  logic [15:0]      z_gain;
  wide_t            x_part [3];
  wide_t            y_part [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_gain <= 1'b0;
    end else begin
      valid_gain <= valid_pipe[PAIRS];
    end
  end

  always_ff @(posedge clk) begin
    tag_gain <= tag_pipe[PAIRS];
    z_gain <= last.z;
    x_part[0] <= x_sum_a ^ x_carry_a ^ x_sum_b;
    x_part[1] <= carry_of(x_sum_a, x_carry_a, x_sum_b);
    x_part[2] <= x_carry_b;
    y_part[0] <= y_sum_a ^ y_carry_a ^ y_sum_b;
    y_part[1] <= carry_of(y_sum_a, y_carry_a, y_sum_b);
    y_part[2] <= y_carry_b;
  end

  // Add up, drop the guard bits and saturate
  wide_t x_total;
  wide_t y_total;
  logic signed [17:0] x_result;
  logic signed [17:0] y_result;

  always_comb begin
    x_total = (x_part[0] ^ x_part[1] ^ x_part[2]) + carry_of(x_part[0], x_part[1], x_part[2]);
    y_total = (y_part[0] ^ y_part[1] ^ y_part[2]) + carry_of(y_part[0], y_part[1], y_part[2]);
    if (x_total[21:19] == {3{x_total[21]}}) begin
      x_result = x_total[19:2];
    end else begin
      x_result = {x_total[21], {17{~x_total[21]}}};
    end
    if (y_total[21:19] == {3{y_total[21]}}) begin
      y_result = y_total[19:2];
    end else begin
      y_result = {y_total[21], {17{~y_total[21]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_gain;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_gain;
    out_z <= z_gain;
    out_x <= x_result;
    out_y <= y_result;
  end

endmodule
