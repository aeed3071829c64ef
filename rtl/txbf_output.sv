// Output stage

module txbf_output
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      station_start,
  input  logic [6:0]                station_tones,
  input  logic [LANES-1:0]          res_valid,
  input  logic [LANES*7-1:0]        res_tone,
  input  logic [LANES*RESULT_W-1:0] res_data,
  output logic [LANES-1:0]          res_take,
  output logic                      st_valid,
  input  logic                      st_ready,
  output logic [79:0]               st_data,
  output logic                      st_last,
  output logic                      station_done
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int TAG_W = 6;
  localparam int PART_W = 2 * OUT_W;
  localparam int BEAT_W = 7 * OUT_W + 1;

  typedef logic signed [WORD_W-1:0] word_t;
  typedef logic [OUT_W-1:0] part_t;

  // Round to the steering format, sat10(round(x, 7))
  function automatic part_t round_out(input word_t value);
    logic signed [WORD_W:0] biased;
    logic signed [WORD_W-7:0] shifted;
    biased = (WORD_W + 1)'(value) + 19'sd64;
    shifted = biased[WORD_W:7];
    if (shifted > 12'sd511) begin
      return part_t'(511);
    end
    if (shifted < -12'sd512) begin
      return part_t'(512);
    end
    return shifted[OUT_W-1:0];
  endfunction

  // Station progress
  logic [6:0] tones;
  logic [6:0] sort_tone;
  logic [1:0] sort_lane;
  logic       sort_take;
  logic       sort_lane_busy;

  // Sorted tone, waiting for the issue
  logic       sorted_valid;
  logic [1:0] sorted_order [4];
  logic [1:0] sorted_lane;
  logic       sorted_last;

  // Tone in issue
  logic       issue_active;
  logic [1:0] issue_order [4];
  logic [1:0] issue_lane;
  logic       issue_last;
  logic [2:0] vector_count;
  logic [1:0] rotate_column;
  logic [1:0] rotate_element;
  logic [3:0] angle_ready;
  logic       vector_issue;
  logic       rotate_issue;
  logic       issue_done;
  logic       issue_load;
  logic       issue_loaded;
  logic [3:0] take_pending;

  // Beat credits, FIFO and skid buffer
  logic [POINTER_W:0] credits;
  logic [POINTER_W:0] fifo_count;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [BEAT_W-1:0] fifo [DEPTH];
  logic fifo_push;
  logic fifo_pop;
  logic spare_valid;
  logic [BEAT_W-1:0] spare;
  logic [BEAT_W-1:0] main_beat;

  // CORDIC ports
  logic              cordic_valid;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic [15:0]       cordic_z;
  logic [TAG_W-1:0]  cordic_tag;
  logic              result_valid;
  logic signed [17:0] result_x;
  logic signed [17:0] result_y;
  logic [15:0]       result_z;
  logic [TAG_W-1:0]  result_tag;
  logic [4:0]        in_flight;

  // Clock gate, open while an operation, a result or a beat is under way
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = cordic_valid | (in_flight != '0) | (fifo_count != '0) | spare_valid;

  txbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Lanes, padded to four so that every lane number selects a defined word
  logic [RESULT_W-1:0] lane_result [4];
  logic [3:0] lane_valid;
  logic [6:0] lane_tone [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      assign lane_result[lane] = res_data[RESULT_W*lane +: RESULT_W];
      assign lane_valid[lane] = res_valid[lane];
      assign lane_tone[lane] = res_tone[7*lane +: 7];
    end else begin : g_unused
      assign lane_result[lane] = '0;
      assign lane_valid[lane] = 1'b0;
      assign lane_tone[lane] = '0;
    end
  end

  // Compare the eigenvalues in pairs: the lower column goes first unless it is smaller
  localparam int PAIR_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  // Rank each column by the pairs it loses, then list the columns by rank
  function automatic logic [7:0] order_of(input logic [5:0] ahead);
    logic [1:0] rank [4];
    logic [1:0] order [4];
    for (int c = 0; c < 4; c++) begin
      rank[c] = '0;
    end
    for (int pair = 0; pair < 6; pair++) begin
      if (ahead[pair]) begin
        rank[PAIR_SECOND[pair]] = rank[PAIR_SECOND[pair]] + 2'd1;
      end else begin
        rank[PAIR_FIRST[pair]] = rank[PAIR_FIRST[pair]] + 2'd1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      order[p] = '0;
      for (int c = 0; c < 4; c++) begin
        if (rank[c] == 2'(p)) begin
          order[p] = order[p] | 2'(c);
        end
      end
    end
    return {order[3], order[2], order[1], order[0]};
  endfunction

  // Sort in every lane ahead of the take, so that the wires from the lanes end at a register
  // A lane loads its result only while res_valid is low and holds it until it samples res_take. The
  // pairs are compared in the cycle after the result is seen and ranked in the next, and lane_ordered
  // marks an order of the result that the lane still offers.
  logic [7:0] lane_order [4];
  logic [3:0] lane_ordered;

  for (genvar lane = 0; lane < 4; lane++) begin : g_sort
    if (lane < LANES) begin : g_used
      word_t eigenvalue [4];
      logic [5:0] ahead;
      logic seen;

      for (genvar c = 0; c < 4; c++) begin : g_eigenvalue
        assign eigenvalue[c] = lane_result[lane][WORD_W*c +: WORD_W];
      end

      always_ff @(posedge clk) begin
        for (int pair = 0; pair < 6; pair++) begin
          ahead[pair] <= eigenvalue[PAIR_FIRST[pair]] >= eigenvalue[PAIR_SECOND[pair]];
        end
        lane_order[lane] <= order_of(ahead);
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seen <= 1'b0;
          lane_ordered[lane] <= 1'b0;
        end else begin
          seen <= lane_valid[lane] && !take_pending[lane];
          lane_ordered[lane] <= seen && !take_pending[lane];
        end
      end
    end else begin : g_unused
      assign lane_order[lane] = '0;
      assign lane_ordered[lane] = 1'b0;
    end
  end

  // Take the next tone from its lane once the issue can follow. A lane is busy until the cycle after
  // its res_take, because it drops the result only when it samples that pulse.
  assign sort_lane_busy = (issue_active && issue_lane == sort_lane)
                        || (sorted_valid && sorted_lane == sort_lane)
                        || take_pending[sort_lane];
  assign sort_take = (sort_tone != tones) && lane_ordered[sort_lane] && !sort_lane_busy && !sorted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tones <= '0;
      sort_tone <= '0;
      sort_lane <= '0;
    end else if (station_start) begin
      tones <= station_tones;
      sort_tone <= '0;
      sort_lane <= '0;
    end else if (sort_take) begin
      sort_tone <= sort_tone + 7'd1;
      if (sort_lane == 2'(LANES - 1)) begin
        sort_lane <= '0;
      end else begin
        sort_lane <= sort_lane + 2'd1;
      end
    end
  end

  // Hold the sorted tone until the issue has loaded it
  // The sort sits by the lanes and the issue by the CORDIC, so each side hands the other only registers.
  // The sorted tone is released in the cycle after the load, by issue_loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
      sorted_lane <= '0;
      sorted_last <= 1'b0;
      sorted_order <= '{default: '0};
    end else if (sort_take) begin
      sorted_valid <= 1'b1;
      sorted_lane <= sort_lane;
      sorted_last <= (sort_tone == tones - 7'd1);
      {sorted_order[3], sorted_order[2], sorted_order[1], sorted_order[0]} <= lane_order[sort_lane];
    end else if (issue_loaded) begin
      sorted_valid <= 1'b0;
    end
  end

  // Check the tone number that the lane offers
  always_ff @(posedge clk) begin
    if (sort_take) begin
      assert (lane_tone[sort_lane] == sort_tone);
    end
  end

  // Issue: vectoring of every column in sorted order, then three rotations per column.
  // A vectoring waits for a free beat, so every result in flight has room to land. The next tone is
  // loaded in the cycle after issue_done, which keeps issue_done off the load enables.
  assign vector_issue = issue_active && (vector_count != 3'd4) && (credits != '0);
  assign rotate_issue = issue_active && !vector_issue && angle_ready[rotate_column];
  assign issue_done = rotate_issue && (rotate_column == 2'd3) && (rotate_element == 2'd2);
  assign issue_load = sorted_valid && !issue_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_loaded <= 1'b0;
    end else begin
      issue_loaded <= issue_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_lane <= '0;
      issue_last <= 1'b0;
      issue_order <= '{default: '0};
      vector_count <= '0;
      rotate_column <= '0;
      rotate_element <= '0;
    end else if (issue_load) begin
      issue_active <= 1'b1;
      issue_lane <= sorted_lane;
      issue_last <= sorted_last;
      issue_order <= sorted_order;
      vector_count <= '0;
      rotate_column <= '0;
      rotate_element <= '0;
    end else begin
      if (issue_done) begin
        issue_active <= 1'b0;
      end
      if (vector_issue) begin
        vector_count <= vector_count + 3'd1;
      end
      if (rotate_issue) begin
        if (rotate_element == 2'd2) begin
          rotate_element <= '0;
          rotate_column <= rotate_column + 2'd1;
        end else begin
          rotate_element <= rotate_element + 2'd1;
        end
      end
    end
  end

  // Release the lane after the last read of its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        take_pending[lane] <= issue_done && (issue_lane == 2'(lane));
      end
    end
  end

  assign res_take = take_pending[LANES-1:0];

  // Register each operation before the CORDIC
  // The issue decision loads only these few registers, and the operands are read with them a cycle
  // later. A lane keeps its result through the cycle of res_take, which is the cycle of the last read.
  logic [1:0] operand_position;
  logic [1:0] operand_row;
  logic       operation_valid;
  logic       operation_vectoring;
  logic [1:0] operation_lane;
  logic [1:0] operation_position;
  logic [1:0] operation_row;
  logic [3:0] operation_entry;
  logic       operation_last;

  assign operand_position = vector_issue ? vector_count[1:0] : rotate_column;
  assign operand_row = vector_issue ? 2'd3 : rotate_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation_vectoring <= 1'b0;
      operation_lane <= '0;
      operation_position <= '0;
      operation_row <= '0;
      operation_entry <= '0;
      operation_last <= 1'b0;
    end else begin
      operation_valid <= vector_issue || rotate_issue;
      if (vector_issue || rotate_issue) begin
        operation_vectoring <= vector_issue;
        operation_lane <= issue_lane;
        operation_position <= operand_position;
        operation_row <= operand_row;
        operation_entry <= {issue_order[operand_position], operand_row};
        operation_last <= issue_last;
      end
    end
  end

  // Operands from the lane of the operation
  // Each lane's element is picked from its own result first, so that one complex element per
  // lane, not the whole result, travels from the lanes to the CORDIC.
  word_t       lane_x [4];
  word_t       lane_y [4];
  logic [15:0] minus_angle [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_element
    assign lane_x[lane] = lane_result[lane][WORD_W*(4 + 2*operation_entry) +: WORD_W];
    assign lane_y[lane] = lane_result[lane][WORD_W*(5 + 2*operation_entry) +: WORD_W];
  end

  assign cordic_valid = operation_valid;
  assign cordic_x = lane_x[operation_lane];
  assign cordic_y = lane_y[operation_lane];
  assign cordic_z = operation_vectoring ? 16'd0 : minus_angle[operation_position];
  assign cordic_tag = {operation_vectoring, operation_position, operation_row, operation_last};

  txbf_cordic #(.TAG_W(TAG_W)) u_cordic (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (cordic_valid),
    .in_vectoring (operation_vectoring),
    .in_x         (cordic_x),
    .in_y         (cordic_y),
    .in_z         (cordic_z),
    .in_tag       (cordic_tag),
    .out_valid    (result_valid),
    .out_x        (result_x),
    .out_y        (result_y),
    .out_z        (result_z),
    .out_tag      (result_tag)
  );

  // Count operations in the CORDIC, which runs on the gated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (cordic_valid && !result_valid) begin
      in_flight <= in_flight + 5'd1;
    end else if (!cordic_valid && result_valid) begin
      in_flight <= in_flight - 5'd1;
    end
  end

  // Results
  logic result_vector;
  logic result_rotate;
  logic [1:0] result_column;
  logic [1:0] result_element;
  logic result_last;
  part_t rounded_x;
  part_t rounded_y;
  part_t magnitude [4];
  logic [PART_W-1:0] element [2];

  assign result_vector = result_valid && result_tag[5];
  assign result_rotate = result_valid && !result_tag[5];
  assign result_column = result_tag[4:3];
  assign result_element = result_tag[2:1];
  assign result_last = result_tag[0] && (result_column == 2'd3);
  assign rounded_x = round_out(result_x);
  assign rounded_y = round_out(result_y);

  // Mark each column's angle as ready for its rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ready <= '0;
    end else if (issue_load) begin
      angle_ready <= '0;
    end else if (result_vector) begin
      angle_ready[result_column] <= 1'b1;
    end
  end

  // Keep -psi and the magnitude of each column
  always_ff @(posedge gated_clk) begin
    if (result_vector) begin
      minus_angle[result_column] <= -result_z;
      magnitude[result_column] <= rounded_x;
    end
  end

  // Collect the rotated elements of a column
  always_ff @(posedge gated_clk) begin
    if (result_rotate && result_element == 2'd0) begin
      element[0] <= {rounded_x, rounded_y};
    end
    if (result_rotate && result_element == 2'd1) begin
      element[1] <= {rounded_x, rounded_y};
    end
  end

  // Push the finished column into the FIFO
  assign fifo_push = result_rotate && (result_element == 2'd2);
  assign fifo_pop = (fifo_count != '0) && !spare_valid;

  always_ff @(posedge gated_clk) begin
    if (fifo_push) begin
      fifo[write_pointer] <= {result_last, magnitude[result_column], rounded_x, rounded_y, element[1], element[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      credits <= (POINTER_W + 1)'(DEPTH);
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (!fifo_push && fifo_pop) begin
        fifo_count <= fifo_count - 1'b1;
      end
      if (vector_issue && !fifo_pop) begin
        credits <= credits - 1'b1;
      end else if (!vector_issue && fifo_pop) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // Skid buffer: st_ready reaches only these registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!st_valid || st_ready) begin
      st_valid <= spare_valid || fifo_pop;
      spare_valid <= 1'b0;
    end else if (fifo_pop) begin
      spare_valid <= 1'b1;
    end
  end

  // Reset the port beat and load it only with a real beat, so that st_data is never unknown
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_beat <= '0;
    end else if (!st_valid || st_ready) begin
      if (spare_valid) begin
        main_beat <= spare;
      end else if (fifo_pop) begin
        main_beat <= fifo[read_pointer];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (st_valid && !st_ready && fifo_pop) begin
      spare <= fifo[read_pointer];
    end
  end

  assign st_last = main_beat[BEAT_W-1];
  assign st_data = {main_beat[BEAT_W-2 -: OUT_W], {OUT_W{1'b0}}, main_beat[3*PART_W-1:0]};

  // Report the accepted end of the station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_done <= 1'b0;
    end else begin
      station_done <= st_valid && st_ready && st_last;
    end
  end

endmodule
