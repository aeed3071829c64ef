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
  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SQUARE_W = 2 * SAMPLE_W;
  localparam int SUM_W = 27;
  localparam int TRACE_W = 28;
  localparam int SCALE_W = 5;
  localparam int WINDOW_W = WORD_W + 1;
  localparam int EXTENDED_W = (1 << SCALE_W) + WINDOW_W - 1;

  // Rows and columns of G behind each entry, in the order of the lane words
  localparam int ENTRY_ROW [ENTRIES] = '{0, 1, 2, 3, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};
  localparam int ENTRY_COLUMN [ENTRIES] = '{0, 1, 2, 3, 1, 1, 2, 2, 3, 3, 2, 2, 3, 3, 3, 3};

  // Tone position in the pipeline
  logic [7:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], h_valid};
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
      first_column <= {(ENTRIES + 1){stage[1]}};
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
    if (stage[6]) begin
      g_tone <= tone_summed;
      lane_scaled <= lane_summed;
    end
  end

  // Antenna rows, shifted so that column k is at the bottom k cycles after the sample
  logic [95:0] rows [4];
  logic signed [SAMPLE_W-1:0] sample_i [4];
  logic signed [SAMPLE_W-1:0] sample_q [4];

  for (genvar a = 0; a < 4; a++) begin : g_row
    always_ff @(posedge gated_clk) begin
      if (h_valid) begin
        rows[a] <= h_data[96*a +: 96];
      end else begin
        rows[a] <= {24'd0, rows[a][95:24]};
      end
    end

    assign sample_i[a] = rows[a][23:12];
    assign sample_q[a] = rows[a][11:0];
  end

  // Products of one column and their sums over the four columns
  logic signed [SUM_W-1:0] sums [ENTRIES];
  logic signed [SUM_W-1:0] held [ENTRIES];
  logic [SQUARE_W-1:0] square_sums [4];

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    localparam int ROW = ENTRY_ROW[n];
    localparam int COLUMN = ENTRY_COLUMN[n];
    localparam bit IMAGINARY = (n >= 4) && (n % 2 == 1);

    logic signed [SUM_W-1:0] base;

    // Start afresh on column 0
    assign base = first_column[n] ? '0 : sums[n];

    if (n < 4) begin : g_diagonal
      // Sum the two squares of one element
      always_ff @(posedge gated_clk) begin
        square_sums[n] <= SQUARE_W'(sample_i[ROW] * sample_i[ROW] + sample_q[ROW] * sample_q[ROW]);
      end

      always_ff @(posedge gated_clk) begin
        sums[n] <= base + SUM_W'(square_sums[n]);
      end
    end else begin : g_product
      logic signed [SAMPLE_W-1:0] first_b;
      logic signed [SAMPLE_W-1:0] second_b;
      logic signed [PRODUCT_W-1:0] first_product;
      logic signed [PRODUCT_W-1:0] second_product;

      // Select conj(a) b as re = ai bi + aq bq, im = ai bq - aq bi
      assign first_b = IMAGINARY ? sample_q[COLUMN] : sample_i[COLUMN];
      assign second_b = IMAGINARY ? sample_i[COLUMN] : sample_q[COLUMN];

      always_ff @(posedge gated_clk) begin
        first_product <= sample_i[ROW] * first_b;
        second_product <= sample_q[ROW] * second_b;
      end

      if (IMAGINARY) begin : g_difference
        always_ff @(posedge gated_clk) begin
          sums[n] <= base + SUM_W'(first_product) - SUM_W'(second_product);
        end
      end else begin : g_sum
        always_ff @(posedge gated_clk) begin
          sums[n] <= base + SUM_W'(first_product) + SUM_W'(second_product);
        end
      end
    end

    // Hold the finished entry while the scale is found
    always_ff @(posedge gated_clk) begin
      held[n] <= sums[n];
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
  logic [SCALE_W-1:0] scale_next;

  always_comb begin
    scale_next = '0;
    for (int b = 0; b < TRACE_W; b++) begin
      if (trace[b]) begin
        scale_next = SCALE_W'(b);
      end
    end
  end

  // Scale every entry by round(x, s) or x << -s, with s = scale - 15
  for (genvar n = 0; n < ENTRIES; n++) begin : g_scale
    logic [SCALE_W-1:0] scale;
    logic [EXTENDED_W-1:0] extended;
    logic [WINDOW_W-1:0] window;
    logic [WINDOW_W-1:0] rounded;

    // Keep a copy of the scale for each entry, to keep its fan-out small
    always_ff @(posedge gated_clk) begin
      scale <= scale_next;
    end

    // Place x at bit 16, so that a right shift by scale leaves one bit below the result
    assign extended = {{(EXTENDED_W - SUM_W - 16){held[n][SUM_W-1]}}, held[n], 16'd0};
    assign window = extended[scale +: WINDOW_W];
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
        g_valid[lane] <= stage[7] && (lane_scaled == 2'(lane));
      end
    end
  end

endmodule
