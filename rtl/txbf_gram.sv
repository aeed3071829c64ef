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
  localparam int SUM_W = 27;
  localparam int TRACE_W = 28;
  localparam int WINDOW_W = WORD_W + 1;
  localparam int PART_W = WINDOW_W + 3;
  localparam int EXTENDED_W = 4 * ((TRACE_W - 1) / 4) + PART_W;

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

  // Copy the column-0 flag for every entry and the trace, to keep its fan-out small
  logic [ENTRIES:0] first_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column <= '0;
    end else begin
      first_column <= {(ENTRIES + 1){stage[2]}};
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

  // Take the antenna rows of a tone
  // The rows hold still for the four columns, and each multiplier group picks its column with a select
  // of its own.
  logic [95:0] rows [4];

  always_ff @(posedge gated_clk) begin
    if (h_valid) begin
      for (int a = 0; a < 4; a++) begin
        rows[a] <= h_data[96*a +: 96];
      end
    end
  end

  // Pick column k of a row in the cycle k + 1 after the sample, by a one-hot select
  function automatic logic [23:0] pick(input logic [95:0] row, input logic [3:0] select);
    logic [23:0] element;
    element = '0;
    for (int k = 0; k < 4; k++) begin
      element = element | (row[24*k +: 24] & {24{select[k]}});
    end
    return element;
  endfunction

  // Products of one column and their sums over the four columns
  // Each diagonal entry and each pair above the diagonal picks and registers its own operands, with a
  // select of its own, so that the long wires from the shared rows end at a register and not in a multiplier.
  logic signed [SUM_W-1:0] sums [ENTRIES];
  logic [SQUARE_W-1:0] square_sums [4];

  for (genvar n = 0; n < 4; n++) begin : g_diagonal
    logic [3:0] select;
    logic signed [SAMPLE_W-1:0] operand_i;
    logic signed [SAMPLE_W-1:0] operand_q;
    logic signed [SUM_W-1:0] base;

    always_ff @(posedge gated_clk) begin
      select <= {stage[3:1], h_valid};
      {operand_i, operand_q} <= pick(rows[n], select);
    end

    // Sum the two squares of one element
    always_ff @(posedge gated_clk) begin
      square_sums[n] <= SQUARE_W'(operand_i * operand_i + operand_q * operand_q);
    end

    // Start afresh on column 0
    assign base = first_column[n] ? '0 : sums[n];

    always_ff @(posedge gated_clk) begin
      sums[n] <= base + SUM_W'(square_sums[n]);
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int ROW = PAIR_ROW[p];
    localparam int COLUMN = PAIR_COLUMN[p];
    localparam int REAL = 4 + 2 * p;
    localparam int IMAGINARY = 5 + 2 * p;

    logic [3:0] select;
    logic signed [SAMPLE_W-1:0] row_i;
    logic signed [SAMPLE_W-1:0] row_q;
    logic signed [SAMPLE_W-1:0] column_i;
    logic signed [SAMPLE_W-1:0] column_q;
    logic signed [PRODUCT_W-1:0] real_first;
    logic signed [PRODUCT_W-1:0] real_second;
    logic signed [PRODUCT_W-1:0] imaginary_first;
    logic signed [PRODUCT_W-1:0] imaginary_second;
    logic signed [SUM_W-1:0] real_base;
    logic signed [SUM_W-1:0] imaginary_base;

    always_ff @(posedge gated_clk) begin
      select <= {stage[3:1], h_valid};
      {row_i, row_q} <= pick(rows[ROW], select);
      {column_i, column_q} <= pick(rows[COLUMN], select);
    end

    // Form conj(a) b as re = ai bi + aq bq, im = ai bq - aq bi
    always_ff @(posedge gated_clk) begin
      real_first <= row_i * column_i;
      real_second <= row_q * column_q;
      imaginary_first <= row_i * column_q;
      imaginary_second <= row_q * column_i;
    end

    assign real_base = first_column[REAL] ? '0 : sums[REAL];
    assign imaginary_base = first_column[IMAGINARY] ? '0 : sums[IMAGINARY];

    always_ff @(posedge gated_clk) begin
      sums[REAL] <= real_base + SUM_W'(real_first) + SUM_W'(real_second);
      sums[IMAGINARY] <= imaginary_base + SUM_W'(imaginary_first) - SUM_W'(imaginary_second);
    end
  end

  // Trace, summed beside the diagonal so that the scale is ready with the entries
  logic [TRACE_W-1:0] trace;
  logic [TRACE_W-1:0] trace_base;

  assign trace_base = first_column[ENTRIES] ? '0 : trace;

  always_ff @(posedge gated_clk) begin
    trace <= trace_base
           + TRACE_W'(square_sums[0])
           + TRACE_W'(square_sums[1])
           + TRACE_W'(square_sums[2])
           + TRACE_W'(square_sums[3]);
  end

  // Find the leading one of the trace, which is bitlength(T) - 1
  logic [4:0] leading;
  logic [2:0] group;
  logic [1:0] place;

  always_comb begin
    leading = '0;
    for (int b = 0; b < TRACE_W; b++) begin
      if (trace[b]) begin
        leading = 5'(b);
      end
    end
  end

  assign group = leading[4:2];
  assign place = leading[1:0];

  // Scale every entry by round(x, s) or x << -s, with s = leading - 15
  // Shift over two edges, by whole groups of four bits as the sum is taken, then by
  // the place in the group with the rounding. The trace is ready only with the sums.
  for (genvar n = 0; n < ENTRIES; n++) begin : g_scale
    logic [EXTENDED_W-1:0] extended;
    logic [PART_W-1:0] part;
    logic [1:0] fine;
    logic [WINDOW_W-1:0] window;
    logic [WINDOW_W-1:0] rounded;

    // Place x at bit 16, so that a right shift by the leading one leaves one bit below the result
    assign extended = {{(EXTENDED_W - SUM_W - 16){sums[n][SUM_W-1]}}, sums[n], 16'd0};

    always_ff @(posedge gated_clk) begin
      part <= extended[4*group +: PART_W];
      fine <= place;
    end

    assign window = part[fine +: WINDOW_W];
    assign rounded = window + WINDOW_W'(1);

    always_ff @(posedge gated_clk) begin
      g_data[WORD_W*n +: WORD_W] <= rounded[WINDOW_W-1:1];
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
