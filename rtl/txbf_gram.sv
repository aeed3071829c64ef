// Gram matrix unit

module txbf_gram
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              h_valid,
  input  logic [6:0]        h_tone,
  input  logic [1:0]        h_lane,
  input  logic [383:0]      h_data,
  output logic [LANES-1:0]  g_valid,
  output logic [6:0]        g_tone,
  output logic [GRAM_W-1:0] g_data
);

  localparam int ENTRIES = 16;
  localparam int PAIRS = 6;
  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SQUARE_W = 2 * SAMPLE_W;
  localparam int DIAGONAL_W = 26;
  localparam int SUM_W = 27;
  localparam int TRACE_W = 28;
  localparam int WINDOW_W = 17;
  localparam int EXTENDED_W = TRACE_W + 16;

  // Rows and columns of G behind each pair of lane words above the diagonal
  localparam int PAIR_ROW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_COLUMN [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // Tone position in the pipeline
  logic [8:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:1], h_valid};
    end
  end

  // Check the spacing of the tones
  always_ff @(posedge clk) begin
    if (h_valid) begin
      assert (stage[3:1] == '0);
    end
  end

  // Copy the column-0 flags, to keep their fan-out small
  // The pairs run one cycle behind the diagonal.
  logic [4:0] first_diagonal;
  logic [PAIRS*2-1:0] first_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_diagonal <= '0;
      first_pair <= '0;
    end else begin
      first_diagonal <= {5{stage[2]}};
      first_pair <= {(PAIRS * 2){stage[3]}};
    end
  end

  // Clock gate, open from the sample edge to the output edge of every tone
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = h_valid | (|stage);

  txbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Tone and lane, carried beside the data
  logic [6:0] tone_taken;
  logic [1:0] lane_taken;
  logic [6:0] tone_summed;
  logic [1:0] lane_summed;
  logic [1:0] lane_scaled;

  always_ff @(posedge gated_clk) begin
    if (h_valid) begin
      tone_taken <= h_tone;
      lane_taken <= h_lane;
    end
    if (stage[3]) begin
      tone_summed <= tone_taken;
      lane_summed <= lane_taken;
    end
    if (stage[7]) begin
      g_tone <= tone_summed;
      lane_scaled <= lane_summed;
    end
  end

  // Shift the rows down one column per cycle
  // The top column loads on every edge, because it moves down on the edge after the sample.
  logic [95:0] rows [4];

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      rows[a][95:72] <= h_data[96*a+72 +: 24];
      rows[a][71:0] <= h_valid ? h_data[96*a +: 72] : rows[a][95:24];
    end
  end

  // Register the column of each row
  logic signed [SAMPLE_W-1:0] operand_i [4];
  logic signed [SAMPLE_W-1:0] operand_q [4];

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      operand_i[a] <= rows[a][23:12];
      operand_q[a] <= rows[a][11:0];
    end
  end

  // Register the pair operands a cycle later
  // The pairs run a cycle behind the diagonal, so that the leading one of the trace is held when their sums
  // end, and the shift and rounding share one edge. Row 0 is never the right-hand factor and row 3 never the
  // left-hand one.
  logic signed [SAMPLE_W-1:0] pair_i [4];
  logic signed [SAMPLE_W-1:0] pair_q [0:2];
  logic signed [SAMPLE_W:0]   difference [4];
  logic signed [SAMPLE_W:0]   total [1:3];

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      pair_i[a] <= operand_i[a];
      difference[a] <= (SAMPLE_W + 1)'(operand_i[a]) - (SAMPLE_W + 1)'(operand_q[a]);
    end
    for (int a = 0; a < 3; a++) begin
      pair_q[a] <= operand_q[a];
    end
    for (int a = 1; a < 4; a++) begin
      total[a] <= (SAMPLE_W + 1)'(operand_i[a]) + (SAMPLE_W + 1)'(operand_q[a]);
    end
  end

  // Products of one column and their sums over the four columns
  logic signed [SUM_W-1:0] sums [4:ENTRIES-1];
  logic [DIAGONAL_W-1:0] diagonal [4];
  logic [SQUARE_W-1:0] square_sums [4];

  for (genvar n = 0; n < 4; n++) begin : g_diagonal
    logic [DIAGONAL_W-1:0] base;

    // Sum the two squares of one element
    always_ff @(posedge gated_clk) begin
      square_sums[n] <= SQUARE_W'(operand_i[n] * operand_i[n] + operand_q[n] * operand_q[n]);
    end

    // Start afresh on column 0
    assign base = first_diagonal[n] ? '0 : diagonal[n];

    always_ff @(posedge gated_clk) begin
      diagonal[n] <= base + DIAGONAL_W'(square_sums[n]);
    end
  end

  // Form conj(a) b from three products
  // With d = i - q and s = i + q of each row, re = b.i d(a) + a.q s(b) and im = b.i d(a) - a.i d(b). The
  // product a.q s(b) reaches 2^23 when both factors are at their negative limit, so it is one bit wider.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int ROW = PAIR_ROW[p];
    localparam int COLUMN = PAIR_COLUMN[p];
    localparam int REAL = 4 + 2 * p;
    localparam int IMAGINARY = 5 + 2 * p;

    logic signed [PRODUCT_W-1:0] shared;
    logic signed [PRODUCT_W-1:0] imaginary_part;
    logic signed [PRODUCT_W:0]   real_part;
    logic signed [SUM_W-1:0]     real_base;
    logic signed [SUM_W-1:0]     imaginary_base;

    always_ff @(posedge gated_clk) begin
      shared <= PRODUCT_W'(pair_i[COLUMN] * difference[ROW]);
      imaginary_part <= PRODUCT_W'(pair_i[ROW] * difference[COLUMN]);
      real_part <= (PRODUCT_W + 1)'(pair_q[ROW] * total[COLUMN]);
    end

    assign real_base = first_pair[2 * p] ? '0 : sums[REAL];
    assign imaginary_base = first_pair[2 * p + 1] ? '0 : sums[IMAGINARY];

    always_ff @(posedge gated_clk) begin
      sums[REAL] <= real_base + SUM_W'(shared) + SUM_W'(real_part);
      sums[IMAGINARY] <= imaginary_base + SUM_W'(shared) - SUM_W'(imaginary_part);
    end
  end

  // Trace, summed beside the diagonal so that the scale is ready with the entries
  logic [TRACE_W-1:0] trace;
  logic [TRACE_W-1:0] trace_base;

  assign trace_base = first_diagonal[4] ? '0 : trace;

  always_ff @(posedge gated_clk) begin
    trace <= trace_base
           + TRACE_W'(square_sums[0])
           + TRACE_W'(square_sums[1])
           + TRACE_W'(square_sums[2])
           + TRACE_W'(square_sums[3]);
  end

  // Find the leading one of the trace, which is bitlength(T) - 1
  logic [4:0] leading;

  always_comb begin
    leading = '0;
    for (int b = 0; b < TRACE_W; b++) begin
      if (trace[b]) begin
        leading = 5'(b);
      end
    end
  end

  // Scale every entry by round(x, s) or x << -s, with s = leading - 15
  // No entry exceeds the trace and none above the diagonal exceeds half of it, so x >> (s - 1) fits 17 bits,
  // unsigned on the diagonal and signed above it. The diagonal is shifted on the edge after its sums and
  // rounded on the next. The pairs end a cycle later and take both steps on that edge, with the leading one
  // held from the edge before.
  logic [4:0] held_leading;
  logic [WINDOW_W-1:0] windows [4];
  logic [WINDOW_W-1:0] scaled [ENTRIES];

  always_ff @(posedge gated_clk) begin
    held_leading <= leading;
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_scale
    logic [EXTENDED_W-1:0] extended;
    logic [WINDOW_W-1:0] window;
    logic [WINDOW_W:0] rounded;

    // Place x at bit 16, so that a right shift by the leading one leaves one bit below the result
    if (n < 4) begin : g_unsigned
      assign extended = {(TRACE_W)'(diagonal[n]), 16'd0};
      assign window = windows[n];
      assign rounded = {1'b0, window} + (WINDOW_W + 1)'(1);

      always_ff @(posedge gated_clk) begin
        windows[n] <= WINDOW_W'(extended >> leading);
      end
    end else begin : g_signed
      assign extended = {(TRACE_W)'(sums[n]), 16'd0};
      assign window = WINDOW_W'(extended >> held_leading);
      assign rounded = {window[WINDOW_W-1], window} + (WINDOW_W + 1)'(1);
    end

    always_ff @(posedge gated_clk) begin
      scaled[n] <= rounded[WINDOW_W:1];
    end

    // Extend the result to a lane word
    if (n < 4) begin : g_diagonal_word
      assign g_data[WORD_W*n +: WORD_W] = {1'b0, scaled[n]};
    end else begin : g_pair_word
      assign g_data[WORD_W*n +: WORD_W] = {scaled[n][WINDOW_W-1], scaled[n]};
    end
  end

  // Send the tone to its lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        g_valid[lane] <= stage[8] && (lane_scaled == 2'(lane));
      end
    end
  end

endmodule
