// Pipelined CORDIC

module txbf_cordic #(
  parameter int TAG_W = 8,
  parameter bit VECTORING = 1'b1,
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

  // Step one iteration, i = 1 to 13
  function automatic point_t iterate(input logic vectoring, input point_t in, input int i);
    point_t out;
    logic up;
    logic down;
    wide_t x_shift;
    wide_t y_shift;
    up = (VECTORING && vectoring) ? in.y[WIDE-1] : ~in.z[15];
    down = ~up;
    x_shift = in.y >>> i;
    y_shift = in.x >>> i;
    out.x = in.x + (x_shift ^ {WIDE{up}}) + wide_t'(up);
    out.y = in.y + (y_shift ^ {WIDE{down}}) + wide_t'(down);
    out.z = up ? in.z - ATAN[i] : in.z + ATAN[i];
    return out;
  endfunction

  // Register the operation
  logic               valid_in;
  logic               vectoring_in;
  logic [TAG_W-1:0]   tag_in;
  logic signed [17:0] x_in;
  logic signed [17:0] y_in;
  logic [15:0]        z_in;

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

  // Turn into the right half plane and run iteration 0 in one add
  // With F = -1 for a turned vector and u = +1 for an upward step, x = F (x_in - u y_in) and
  // y = F (y_in + u x_in), scaled by the guard bits. Each operand is negated by its mask, and the
  // carries of both negations enter the same add.
  logic               flip;
  logic               up_first;
  logic               x_negate_y;
  logic               y_negate_x;
  logic signed [19:0] x_first;
  logic signed [19:0] y_first;
  logic [15:0]        z_turned;
  point_t             first;

  always_comb begin
    flip = (VECTORING && vectoring_in) ? x_in[17] : (z_in[15] ^ z_in[14]);
    z_turned = {z_in[15] ^ flip, z_in[14:0]};
    if (VECTORING && vectoring_in) begin
      up_first = flip ? (!y_in[17] && y_in != '0) : y_in[17];
    end else begin
      up_first = !z_turned[15];
    end
    x_negate_y = up_first ^ flip;
    y_negate_x = !(up_first ^ flip);
    x_first = (20'(x_in) ^ {20{flip}}) + (20'(y_in) ^ {20{x_negate_y}}) + 20'(flip) + 20'(x_negate_y);
    y_first = (20'(y_in) ^ {20{flip}}) + (20'(x_in) ^ {20{y_negate_x}}) + 20'(flip) + 20'(y_negate_x);
    first.x = {x_first, 2'b00};
    first.y = {y_first, 2'b00};
    first.z = up_first ? z_turned - ATAN[0] : z_turned + ATAN[0];
  end

  // Iterate: stage 0 ran iteration 0, stage k runs iterations 2k-1 and 2k, and the last stage iteration 13
  localparam int STAGES = PAIRS + 2;

  logic              valid_pipe [STAGES];
  logic [STAGES-1:0] vectoring_pipe;
  logic [TAG_W-1:0]  tag_pipe [STAGES];
  logic              valid_into [STAGES];
  logic [STAGES-1:0] vectoring_into;
  logic [TAG_W-1:0]  tag_into [STAGES];
  point_t            stage_result [STAGES];
  point_t            point_pipe [STAGES];

  assign valid_into[0] = valid_in;
  assign vectoring_into[0] = vectoring_in;
  assign tag_into[0] = tag_in;
  assign stage_result[0] = first;

  for (genvar k = 1; k < STAGES; k++) begin : g_carry
    assign valid_into[k] = valid_pipe[k-1];
    assign vectoring_into[k] = vectoring_pipe[k-1];
    assign tag_into[k] = tag_pipe[k-1];
  end

  for (genvar k = 1; k <= PAIRS; k++) begin : g_pair
    point_t middle;

    assign middle = iterate(vectoring_pipe[k-1], point_pipe[k-1], 2 * k - 1);
    assign stage_result[k] = iterate(vectoring_pipe[k-1], middle, 2 * k);
  end

  assign stage_result[STAGES-1] = iterate(vectoring_pipe[PAIRS], point_pipe[PAIRS], 13);

  // Keep only the angle bits that rotation can still reach
  // In rotation mode the angle after iteration i stays within about ATAN[i] of 0, as a run of every 16-bit
  // angle shows: -8192 to 8191 after iteration 0, -2555 to 2554 after 2, and -2 to 1 after 13. A rotation-only
  // build therefore holds 14, 13, 11, 9, 7, 5, 3 and 2 bits of it in its stages and sign-extends them.
  localparam int ROTATION_ANGLE_BITS [STAGES] = '{14, 13, 11, 9, 7, 5, 3, 2};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int ANGLE_BITS = VECTORING ? 16 : ROTATION_ANGLE_BITS[k];

    logic signed [WIDE-1:0] x;
    logic signed [WIDE-1:0] y;
    logic [ANGLE_BITS-1:0]  z;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe[k] <= 1'b0;
      end else begin
        valid_pipe[k] <= valid_into[k];
      end
    end

    always_ff @(posedge clk) begin
      vectoring_pipe[k] <= vectoring_into[k];
      tag_pipe[k] <= tag_into[k];
      x <= stage_result[k].x;
      y <= stage_result[k].y;
      z <= stage_result[k].z[ANGLE_BITS-1:0];
    end

    assign point_pipe[k].x = x;
    assign point_pipe[k].y = y;
    assign point_pipe[k].z = 16'(signed'(z));
  end

  logic             valid_last;
  logic [TAG_W-1:0] tag_last;
  point_t           last;

  assign valid_last = valid_pipe[STAGES-1];
  assign tag_last = tag_pipe[STAGES-1];
  assign last = point_pipe[STAGES-1];

  // Take out the gain, drop the guard bits and saturate
  // x/K + 2 = x/2 + x/8 + ~(x/64) + ~(x/512) + ~(x/8192) + 5, the 5 taking the three
  // complements to negations and adding the rounding half of round(x, 2).
  wide_t x_total;
  wide_t y_total;
  logic signed [17:0] x_result;
  logic signed [17:0] y_result;

  always_comb begin
    x_total = (last.x >>> 1) + (last.x >>> 3) + ~(last.x >>> 6) + ~(last.x >>> 9) + ~(last.x >>> 13) + wide_t'(5);
    y_total = (last.y >>> 1) + (last.y >>> 3) + ~(last.y >>> 6) + ~(last.y >>> 9) + ~(last.y >>> 13) + wide_t'(5);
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
      out_valid <= valid_last;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_last;
    out_z <= last.z;
    out_x <= x_result;
    out_y <= y_result;
  end

endmodule
