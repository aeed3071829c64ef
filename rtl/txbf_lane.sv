// Rotation lane

module txbf_lane
  import txbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                g_valid,
  input  logic [6:0]          g_tone,
  input  logic [GRAM_W-1:0]   g_data,
  output logic                credit,
  output logic                res_valid,
  output logic [6:0]          res_tone,
  output logic [RESULT_W-1:0] res_data,
  input  logic                res_take
);

  typedef logic signed [WORD_W-1:0] word_t;
  typedef logic [ANGLE_W-1:0] angle_t;

  // Size the slot from the CORDIC latency, which must equal LATENCY of txbf_cordic
  localparam int LATENCY = 10;
  localparam int SLOT = 3 * LATENCY + 6;
  localparam int HALF = SLOT / 2;
  localparam word_t ONE = word_t'(1 << 16);

  // Place the operations within a slot
  // The G chain turns G[q][j] by phi at 11 and 13 and the pairs (G[p][j], G[q][j]) at 21 to 24. V turns
  // V[r][q] by -phi at 11, 13, 15 and 17 and the pairs (V[r][p], w) at 21 to 28. Each pair takes its second
  // operand as the CORDIC delivers it, or one cycle later. With SLOT = 36 and the second stream HALF later,
  // the two streams never meet on either CORDIC, and every write of a rotation lands before the next
  // rotation reads it.
  localparam int T_VEC1 = 0;
  localparam int T_VEC2 = LATENCY;
  localparam int T_G_PHI = LATENCY + 1;
  localparam int T_G_REAL = 2 * LATENCY + 1;
  localparam int T_V_PHI = LATENCY + 1;
  localparam int T_V_REAL = 2 * LATENCY + 1;
  localparam int T_LAST_WRITE = T_V_REAL + 7 + LATENCY - SLOT;

  // Name the G operations
  localparam logic [2:0] OP_VEC1 = 3'd0;
  localparam logic [2:0] OP_VEC2 = 3'd1;
  localparam logic [2:0] OP_PHI = 3'd2;
  localparam logic [2:0] OP_REAL = 3'd4;

  // Name the sources of the G CORDIC's y operand and angle
  localparam logic [1:0] Y_WORD = 2'd0;
  localparam logic [1:0] Y_MAGNITUDE = 2'd1;
  localparam logic [1:0] Y_RESULT = 2'd2;
  localparam logic [1:0] Y_HELD = 2'd3;
  localparam logic [1:0] Z_ZERO = 2'd0;
  localparam logic [1:0] Z_PHI = 2'd1;
  localparam logic [1:0] Z_THETA = 2'd2;

  // Name the G writes
  localparam logic [1:0] W_CLEAR = 2'd0;
  localparam logic [1:0] W_DIAGONAL = 2'd1;
  localparam logic [1:0] W_PAIR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOADED,
    RUN,
    DRAIN,
    DONE
  } stream_state_t;

  // Look up (p, q) and the two other indices j, in ascending order
  function automatic logic [1:0] pivot_p(input logic [2:0] pivot);
    case (pivot)
      3'd3, 3'd4: return 2'd1;
      3'd5: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] pivot_q(input logic [2:0] pivot);
    case (pivot)
      3'd0: return 2'd1;
      3'd1, 3'd3: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] pivot_j(input logic [2:0] pivot, input logic second);
    case (pivot)
      3'd0: return second ? 2'd3 : 2'd2;
      3'd1: return second ? 2'd3 : 2'd1;
      3'd2: return second ? 2'd2 : 2'd1;
      3'd3: return second ? 2'd3 : 2'd0;
      3'd4: return second ? 2'd2 : 2'd0;
      default: return second ? 2'd1 : 2'd0;
    endcase
  endfunction

  // Find the word of Re G[a][b] above the diagonal, with Im in the next word
  function automatic logic [3:0] entry_word(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] low;
    logic [1:0] high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    case ({low, high})
      4'b00_01: return 4'd4;
      4'b00_10: return 4'd6;
      4'b00_11: return 4'd8;
      4'b01_10: return 4'd10;
      4'b01_11: return 4'd12;
      default: return 4'd14;
    endcase
  endfunction

  // Hold control on the free clock and data on the lane clock
  logic gated_clk;
  logic gate_enable;

  stream_state_t state [2];
  logic [2:0]    pivot [2];
  logic [1:0]    sweep [2];
  logic [6:0]    stream_tone [2];
  word_t         g_word [2][16];

  logic          load_full;
  logic [6:0]    load_tone;
  word_t         load_word [16];

  logic [5:0]    slot_time;
  logic          older;

  // Offset the second stream by half a slot
  logic [5:0] stream_time [2];

  assign stream_time[0] = slot_time;
  assign stream_time[1] = (slot_time >= 6'(HALF)) ? slot_time - 6'(HALF) : slot_time + 6'(HALF);

  // Hand over a finished tone, the older stream first
  logic [1:0] hand_over;
  logic       lane_idle;

  assign lane_idle = (state[0] == IDLE) && (state[1] == IDLE);

  always_comb begin
    hand_over = 2'b00;
    if (!res_valid) begin
      if (state[0] == DONE && (state[1] != DONE || !older)) begin
        hand_over[0] = 1'b1;
      end else if (state[1] == DONE) begin
        hand_over[1] = 1'b1;
      end
    end
  end

  // Move a tone from the load buffer into a free stream, the one whose slot comes first
  logic [1:0] free;
  logic [1:0] take;
  logic       take_any;
  logic       take_stream;

  always_comb begin
    free[0] = (state[0] == IDLE) || hand_over[0];
    free[1] = (state[1] == IDLE) || hand_over[1];
    if (lane_idle || (free[0] && !free[1])) begin
      take_stream = 1'b0;
    end else if (free[1] && !free[0]) begin
      take_stream = 1'b1;
    end else begin
      take_stream = (slot_time < 6'(HALF));
    end
    take_any = load_full && (free != 2'b00);
    take[0] = take_any && !take_stream;
    take[1] = take_any && take_stream;
  end

  // Count the slot, parked at 0 while the lane is idle
  logic [5:0] slot_time_next;
  logic [5:0] stream_time_next [2];

  always_comb begin
    if (lane_idle || slot_time == 6'(SLOT - 1)) begin
      slot_time_next = '0;
    end else begin
      slot_time_next = slot_time + 6'd1;
    end
  end

  assign stream_time_next[0] = slot_time_next;
  assign stream_time_next[1] = (slot_time_next >= 6'(HALF)) ? slot_time_next - 6'(HALF)
                                                            : slot_time_next + 6'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= '0;
    end else begin
      slot_time <= slot_time_next;
    end
  end

  // Step each stream through its rotations
  // The next state is formed apart, so that the schedule can be decoded a cycle ahead.
  stream_state_t state_next [2];
  logic [2:0]    pivot_next [2];
  logic [1:0]    sweep_next [2];

  for (genvar s = 0; s < 2; s++) begin : stream_sequence
    logic slot_end;

    assign slot_end = (stream_time[s] == 6'(SLOT - 1));

    always_comb begin
      state_next[s] = state[s];
      pivot_next[s] = pivot[s];
      sweep_next[s] = sweep[s];
      if (take[s]) begin
        state_next[s] = (slot_end || lane_idle) ? RUN : LOADED;
        pivot_next[s] = '0;
        sweep_next[s] = '0;
      end else if (hand_over[s]) begin
        state_next[s] = IDLE;
      end else begin
        case (state[s])
          LOADED: begin
            if (slot_end) begin
              state_next[s] = RUN;
            end
          end
          RUN: begin
            if (slot_end) begin
              if (pivot[s] == 3'd5) begin
                pivot_next[s] = '0;
                sweep_next[s] = sweep[s] + 2'd1;
                if (sweep[s] == 2'd3) begin
                  state_next[s] = DRAIN;
                end
              end else begin
                pivot_next[s] = pivot[s] + 3'd1;
              end
            end
          end
          DRAIN: begin
            if (stream_time[s] == 6'(T_LAST_WRITE)) begin
              state_next[s] = DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s] <= IDLE;
        pivot[s] <= '0;
        sweep[s] <= '0;
      end else begin
        state[s] <= state_next[s];
        pivot[s] <= pivot_next[s];
        sweep[s] <= sweep_next[s];
      end
    end
  end

  // Track the load buffer, the older stream and the result handshake
  logic older_next;
  logic res_valid_next;

  always_comb begin
    older_next = older;
    if (take_any) begin
      if (state[!take_stream] != IDLE && !hand_over[!take_stream]) begin
        older_next = !take_stream;
      end else begin
        older_next = take_stream;
      end
    end
    if (hand_over != 2'b00) begin
      res_valid_next = 1'b1;
    end else if (res_take) begin
      res_valid_next = 1'b0;
    end else begin
      res_valid_next = res_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_full <= 1'b0;
      older <= 1'b0;
      res_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      load_full <= g_valid || (load_full && !take_any);
      older <= older_next;
      res_valid <= res_valid_next;
      credit <= (hand_over != 2'b00);
    end
  end

  // Copy the stream state once for each group of words
  // The words of a lane spread from the Gram unit to the output stage, so each group takes a
  // tone and hands one over by its own copies rather than by signals with over 600 loads.
  // Groups 0 to 3 hold nine result words each, and group 4 the G words.
  localparam int WORD_GROUPS = 5;
  localparam int GROUP_WORDS = 9;
  localparam int G_GROUP = 4;

  logic [WORD_GROUPS-1:0] group_res_valid;
  logic [WORD_GROUPS-1:0] group_older;
  logic [WORD_GROUPS-1:0] group_load_full;
  logic [WORD_GROUPS-1:0] group_first_half;
  logic [WORD_GROUPS-1:0] group_done [2];
  logic [WORD_GROUPS-1:0] group_idle [2];
  logic [1:0]             group_hand_over [WORD_GROUPS];
  logic [1:0]             group_take [WORD_GROUPS];
  logic [1:0]             group_free [WORD_GROUPS];
  logic                   group_stream [WORD_GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_res_valid <= '0;
      group_older <= '0;
      group_load_full <= '0;
      group_first_half <= '1;
      for (int s = 0; s < 2; s++) begin
        group_done[s] <= '0;
        group_idle[s] <= '1;
      end
    end else begin
      group_res_valid <= {WORD_GROUPS{res_valid_next}};
      group_older <= {WORD_GROUPS{older_next}};
      group_load_full <= {WORD_GROUPS{g_valid || (load_full && !take_any)}};
      group_first_half <= {WORD_GROUPS{slot_time_next < 6'(HALF)}};
      for (int s = 0; s < 2; s++) begin
        group_done[s] <= {WORD_GROUPS{state_next[s] == DONE}};
        group_idle[s] <= {WORD_GROUPS{state_next[s] == IDLE}};
      end
    end
  end

  // Decide the hand-over and the take in each group as for the whole lane
  always_comb begin
    for (int n = 0; n < WORD_GROUPS; n++) begin
      group_hand_over[n] = 2'b00;
      if (!group_res_valid[n]) begin
        if (group_done[0][n] && (!group_done[1][n] || !group_older[n])) begin
          group_hand_over[n][0] = 1'b1;
        end else if (group_done[1][n]) begin
          group_hand_over[n][1] = 1'b1;
        end
      end

      group_free[n][0] = group_idle[0][n] || group_hand_over[n][0];
      group_free[n][1] = group_idle[1][n] || group_hand_over[n][1];
      if ((group_idle[0][n] && group_idle[1][n]) || (group_free[n][0] && !group_free[n][1])) begin
        group_stream[n] = 1'b0;
      end else if (group_free[n][1] && !group_free[n][0]) begin
        group_stream[n] = 1'b1;
      end else begin
        group_stream[n] = group_first_half[n];
      end
      group_take[n][0] = group_load_full[n] && (group_free[n] != 2'b00) && !group_stream[n];
      group_take[n][1] = group_load_full[n] && (group_free[n] != 2'b00) && group_stream[n];
    end
  end

  // Gate the lane clock, open while a tone arrives, waits or is worked on
  assign gate_enable = g_valid || load_full || !lane_idle;

  txbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Plan the operations two cycles ahead
  // A stream's state and pivot change only at the end of its slot, so every operation two or
  // more cycles into a slot follows from the present state. Only the first vectoring of a
  // rotation, at the start of a slot, is found one cycle ahead from the next state.
  logic [5:0] stream_time_ahead [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      stream_time_ahead[s] <= (stream_time_next[s] >= 6'(SLOT - 2)) ? stream_time_next[s] - 6'(SLOT - 2)
                                                                    : stream_time_next[s] + 6'd2;
    end
  end

  // Find the stream and G operation two cycles ahead
  logic       g_issue_ahead;
  logic       g_stream_ahead;
  logic [2:0] g_op_ahead;
  logic [2:0] g_pivot_ahead;

  always_comb begin
    g_issue_ahead = 1'b0;
    g_stream_ahead = 1'b0;
    g_op_ahead = OP_VEC1;
    for (int s = 0; s < 2; s++) begin
      if (state[s] == RUN) begin
        case (int'(stream_time_ahead[s]))
          T_VEC2: begin
            g_issue_ahead = 1'b1;
            g_stream_ahead = 1'(s);
            g_op_ahead = OP_VEC2;
          end
          T_G_PHI: begin
            g_issue_ahead = 1'b1;
            g_stream_ahead = 1'(s);
            g_op_ahead = OP_PHI;
          end
          T_G_PHI + 2: begin
            g_issue_ahead = 1'b1;
            g_stream_ahead = 1'(s);
            g_op_ahead = OP_PHI | 3'd1;
          end
          T_G_REAL, T_G_REAL + 1, T_G_REAL + 2, T_G_REAL + 3: begin
            g_issue_ahead = 1'b1;
            g_stream_ahead = 1'(s);
            g_op_ahead = OP_REAL | 3'(int'(stream_time_ahead[s]) - T_G_REAL);
          end
          default: begin
          end
        endcase
      end
    end
    g_pivot_ahead = pivot[g_stream_ahead];
  end

  logic       g_issue_next;
  logic       g_stream_next;
  logic [2:0] g_op_next;
  logic [2:0] g_pivot_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_issue_next <= 1'b0;
    end else begin
      g_issue_next <= g_issue_ahead;
    end
  end

  // Leave the operation itself without reset, because it counts only with its issue bit
  always_ff @(posedge clk) begin
    g_stream_next <= g_stream_ahead;
    g_op_next <= g_op_ahead;
    g_pivot_next <= g_pivot_ahead;
  end

  // Find the first vectoring of the next cycle
  logic       vec1_issue;
  logic       vec1_stream;

  always_comb begin
    vec1_issue = 1'b0;
    vec1_stream = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (state_next[s] == RUN && stream_time_next[s] == 6'(T_VEC1)) begin
        vec1_issue = 1'b1;
        vec1_stream = 1'(s);
      end
    end
  end

  // Decode the G operands of the next cycle
  // PHI turns G[q][j] (y negated where j < q), and REAL turns the pair of parts (G[p][j], G[q][j] turned),
  // re first. Port a reads the diagonal and the real parts, port b the diagonal and the imaginary parts.
  logic [1:0] g_p;
  logic [1:0] g_q;
  logic [1:0] g_j;
  logic [2:0] g_pivot_read;
  logic [3:0] g_read_a_next;
  logic [3:0] g_read_b_next;
  logic       g_x_from_b_next;
  logic       g_negate_b_next;
  logic [1:0] g_y_next;
  logic [1:0] g_z_next;

  always_comb begin
    g_pivot_read = vec1_issue ? pivot_next[vec1_stream] : g_pivot_next;
    g_p = pivot_p(g_pivot_read);
    g_q = pivot_q(g_pivot_read);
    g_j = pivot_j(g_pivot_read, g_op_next[1]);
    g_read_a_next = entry_word(g_p, g_q);
    g_read_b_next = entry_word(g_p, g_q) | 4'd1;
    g_x_from_b_next = 1'b0;
    g_negate_b_next = 1'b0;
    g_y_next = Y_WORD;
    g_z_next = Z_ZERO;
    if (!vec1_issue) begin
      case (g_op_next)
        OP_VEC2: begin
          g_read_a_next = {2'b00, g_p};
          g_read_b_next = {2'b00, g_q};
          g_y_next = Y_MAGNITUDE;
        end
        OP_PHI, OP_PHI | 3'd1: begin
          g_j = pivot_j(g_pivot_read, g_op_next[0]);
          g_read_a_next = entry_word(g_q, g_j);
          g_read_b_next = entry_word(g_q, g_j) | 4'd1;
          g_negate_b_next = (g_q > g_j);
          g_z_next = Z_PHI;
        end
        OP_REAL, OP_REAL | 3'd1, OP_REAL | 3'd2, OP_REAL | 3'd3: begin
          g_read_a_next = entry_word(g_p, g_j);
          g_read_b_next = entry_word(g_p, g_j) | 4'd1;
          g_x_from_b_next = g_op_next[0];
          g_negate_b_next = g_op_next[0] && (g_p > g_j);
          g_y_next = g_op_next[0] ? Y_HELD : Y_RESULT;
          g_z_next = Z_THETA;
        end
        default: begin
        end
      endcase
    end
  end

  // Register the G operation and its operand selects
  logic       g_issue;
  logic       g_stream;
  logic [3:0] g_read_a;
  logic [3:0] g_read_b;
  logic       g_x_from_b;
  logic       g_negate_b;
  logic       g_difference;
  logic       g_vectoring;
  logic [1:0] g_y_source;
  logic [1:0] g_z_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_issue <= 1'b0;
    end else begin
      g_issue <= vec1_issue || g_issue_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    g_stream <= vec1_issue ? vec1_stream : g_stream_next;
    g_read_a <= g_read_a_next;
    g_read_b <= g_read_b_next;
    g_x_from_b <= g_x_from_b_next;
    g_negate_b <= g_negate_b_next;
    g_difference <= !vec1_issue && g_op_next == OP_VEC2;
    g_vectoring <= vec1_issue || g_op_next == OP_VEC2;
    g_y_source <= g_y_next;
    g_z_source <= g_z_next;
  end

  // Select the G operands
  angle_t     phi;
  angle_t     minus_phi;
  angle_t     minus_theta;
  word_t      g_held_y;
  logic signed [WORD_W:0] diag_sum;

  word_t      g_a;
  word_t      g_b;
  word_t      g_b_signed;

  word_t      g_in_x;
  word_t      g_in_y;
  angle_t     g_in_z;

  word_t      g_out_x;
  word_t      g_out_y;
  angle_t     g_out_z;

  always_comb begin
    g_a = g_word[g_stream][g_read_a];
    g_b = g_word[g_stream][g_read_b];
    g_b_signed = g_negate_b ? -g_b : g_b;
    if (g_difference) begin
      g_in_x = g_a - g_b;
    end else if (g_x_from_b) begin
      g_in_x = g_b_signed;
    end else begin
      g_in_x = g_a;
    end
    case (g_y_source)
      Y_MAGNITUDE: g_in_y = g_out_x <<< 1;
      Y_RESULT: g_in_y = g_out_x;
      Y_HELD: g_in_y = g_held_y;
      default: g_in_y = g_b_signed;
    endcase
    case (g_z_source)
      Z_PHI: g_in_z = phi;
      Z_THETA: g_in_z = minus_theta;
      default: g_in_z = '0;
    endcase
  end

  // Drop the tags and the valid bit at the output, because the schedule knows what each result is
  logic       g_out_valid;
  logic [0:0] g_out_tag;

  txbf_cordic #(.TAG_W(1)) u_cordic_g (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (g_issue),
    .in_vectoring (g_vectoring),
    .in_x         (g_in_x),
    .in_y         (g_in_y),
    .in_z         (g_in_z),
    .in_tag       (1'b0),
    .out_valid    (g_out_valid),
    .out_x        (g_out_x),
    .out_y        (g_out_y),
    .out_z        (g_out_z),
    .out_tag      (g_out_tag)
  );

  // Find the G result of the next cycle
  // Every G result returns within the slot of its rotation, so the stream's state and pivot of the next
  // cycle tell what it is: the magnitude and phi at 10, after which G[p][q] is cleared, the new diagonal
  // at 20, the turned G[q][j] at 21 and 23, and the turned pairs at 31 to 34.
  logic       gw_enable_next;
  logic       gw_stream_next;
  logic [1:0] gw_kind_next;
  logic [3:0] gw_x_index_next;
  logic [3:0] gw_y_index_next;
  logic       gw_negate_x_next;
  logic       gw_negate_y_next;

  always_comb begin
    logic [1:0] p;
    logic [1:0] q;
    logic [1:0] j;
    logic [1:0] n;
    gw_enable_next = 1'b0;
    gw_stream_next = 1'b0;
    gw_kind_next = W_PAIR;
    n = '0;
    for (int s = 0; s < 2; s++) begin
      if (state_next[s] == RUN) begin
        case (int'(stream_time_next[s]))
          T_VEC1 + LATENCY: begin
            gw_enable_next = 1'b1;
            gw_stream_next = 1'(s);
            gw_kind_next = W_CLEAR;
          end
          T_VEC2 + LATENCY: begin
            gw_enable_next = 1'b1;
            gw_stream_next = 1'(s);
            gw_kind_next = W_DIAGONAL;
          end
          T_G_REAL + LATENCY, T_G_REAL + LATENCY + 1, T_G_REAL + LATENCY + 2, T_G_REAL + LATENCY + 3: begin
            gw_enable_next = 1'b1;
            gw_stream_next = 1'(s);
            gw_kind_next = W_PAIR;
            n = 2'(int'(stream_time_next[s]) - T_G_REAL - LATENCY);
          end
          default: begin
          end
        endcase
      end
    end
    p = pivot_p(pivot_next[gw_stream_next]);
    q = pivot_q(pivot_next[gw_stream_next]);
    j = pivot_j(pivot_next[gw_stream_next], n[1]);
    gw_negate_x_next = 1'b0;
    gw_negate_y_next = 1'b0;
    case (gw_kind_next)
      W_CLEAR: begin
        gw_x_index_next = entry_word(p, q);
        gw_y_index_next = entry_word(p, q) | 4'd1;
      end
      W_DIAGONAL: begin
        gw_x_index_next = {2'b00, p};
        gw_y_index_next = {2'b00, q};
      end
      default: begin
        gw_x_index_next = entry_word(p, j) | {3'b000, n[0]};
        gw_y_index_next = entry_word(q, j) | {3'b000, n[0]};
        gw_negate_x_next = n[0] && (p > j);
        gw_negate_y_next = n[0] && (q > j);
      end
    endcase
  end

  // Register the G write
  logic       gw_enable;
  logic       gw_stream;
  logic [1:0] gw_kind;
  logic [3:0] gw_x_index;
  logic [3:0] gw_y_index;
  logic       gw_negate_x;
  logic       gw_negate_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gw_enable <= 1'b0;
    end else begin
      gw_enable <= gw_enable_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    gw_stream <= gw_stream_next;
    gw_kind <= gw_kind_next;
    gw_x_index <= gw_x_index_next;
    gw_y_index <= gw_y_index_next;
    gw_negate_x <= gw_negate_x_next;
    gw_negate_y <= gw_negate_y_next;
  end

  // Form the G write words: the new diagonal, and one word for each group of off-diagonal entries
  // The entries fall into three groups, {G01, G23}, {G02, G13} and {G03, G12}, such that the two entries
  // (p, j) and (q, j) of a turned pair are never in one group. Each off-diagonal word then has one source.
  function automatic logic [1:0] entry_group(input logic [3:0] word);
    case (word)
      4'd6, 4'd7, 4'd12, 4'd13: return 2'd1;
      4'd8, 4'd9, 4'd10, 4'd11: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  logic signed [WORD_W+1:0] diag_high;
  logic signed [WORD_W+1:0] diag_low;
  word_t      gw_x_turned;
  word_t      gw_y_turned;
  word_t      gw_group_data [3];

  always_comb begin
    diag_high = diag_sum + g_out_x;
    diag_low = diag_sum - g_out_x;
    gw_x_turned = gw_negate_x ? -g_out_x : g_out_x;
    gw_y_turned = gw_negate_y ? -g_out_y : g_out_y;
    for (int n = 0; n < 3; n++) begin
      if (gw_kind == W_CLEAR) begin
        gw_group_data[n] = '0;
      end else if (entry_group(gw_x_index) == 2'(n)) begin
        gw_group_data[n] = gw_x_turned;
      end else begin
        gw_group_data[n] = gw_y_turned;
      end
    end
  end

  // Keep the angles and the diagonal sum of a rotation. The streams share these registers,
  // because one stream's lifetimes end before the other's begin.
  always_ff @(posedge gated_clk) begin
    if (g_issue && g_difference) begin
      diag_sum <= g_a + g_b;
    end
    if (gw_enable && gw_kind == W_CLEAR) begin
      phi <= g_out_z;
      minus_phi <= -g_out_z;
    end
    if (gw_enable && gw_kind == W_DIAGONAL) begin
      minus_theta <= -{g_out_z[15], g_out_z[15:1]};
    end
  end

  // Delay y by one cycle for the imaginary part of a turned pair, whose y arrived with the real part
  always_ff @(posedge gated_clk) begin
    g_held_y <= g_out_y;
  end

  // Find the stream and V operation two cycles ahead
  logic       v_issue_ahead;
  logic       v_stream_ahead;
  logic       v_phi_ahead;
  logic       v_part_ahead;
  logic [2:0] v_pivot_ahead;

  always_comb begin
    v_issue_ahead = 1'b0;
    v_stream_ahead = 1'b0;
    v_phi_ahead = 1'b0;
    v_part_ahead = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (state[s] == RUN) begin
        case (int'(stream_time_ahead[s]))
          T_V_PHI, T_V_PHI + 2, T_V_PHI + 4, T_V_PHI + 6: begin
            v_issue_ahead = 1'b1;
            v_stream_ahead = 1'(s);
            v_phi_ahead = 1'b1;
          end
          T_V_REAL, T_V_REAL + 2, T_V_REAL + 4, T_V_REAL + 6: begin
            v_issue_ahead = 1'b1;
            v_stream_ahead = 1'(s);
          end
          T_V_REAL + 1, T_V_REAL + 3, T_V_REAL + 5, T_V_REAL + 7: begin
            v_issue_ahead = 1'b1;
            v_stream_ahead = 1'(s);
            v_part_ahead = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
    v_pivot_ahead = pivot[v_stream_ahead];
  end

  logic       v_issue_next;
  logic       v_stream_next;
  logic       v_phi_next;
  logic       v_part_next;
  logic [2:0] v_pivot_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_issue_next <= 1'b0;
    end else begin
      v_issue_next <= v_issue_ahead;
    end
  end

  always_ff @(posedge clk) begin
    v_stream_next <= v_stream_ahead;
    v_phi_next <= v_phi_ahead;
    v_part_next <= v_part_ahead;
    v_pivot_next <= v_pivot_ahead;
  end

  // Register the V operation: V[r][q] turned by -phi, then (V[r][p], w) turned by -theta, re first
  logic       v_issue;
  logic       v_stream;
  logic       v_phi;
  logic       v_part;
  logic [1:0] v_column;
  logic [2:0] v_pivot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_issue <= 1'b0;
    end else begin
      v_issue <= v_issue_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    v_stream <= v_stream_next;
    v_phi <= v_phi_next;
    v_part <= v_part_next;
    v_column <= v_phi_next ? pivot_q(v_pivot_next) : pivot_p(v_pivot_next);
    if (v_issue_next) begin
      v_pivot[v_stream_next] <= v_pivot_next;
    end
  end

  // Hold V as one shift chain for each part of each column, row 0 at the head
  // A rotation reads the rows of a column in order from the head and shifts its results in at the tail,
  // so no V word is selected by an index.
  word_t      v_chain [2][4][2][4];

  // Select the V operands
  word_t      v_held_w;
  word_t      v_in_x;
  word_t      v_in_y;
  angle_t     v_in_z;

  logic       v_out_valid;
  word_t      v_out_x;
  word_t      v_out_y;
  angle_t     v_out_z;
  logic [0:0] v_out_tag;

  always_comb begin
    v_in_x = v_chain[v_stream][v_column][v_phi ? 1'b0 : v_part][0];
    if (v_phi) begin
      v_in_y = v_chain[v_stream][v_column][1][0];
    end else if (v_part) begin
      v_in_y = v_held_w;
    end else begin
      v_in_y = v_out_x;
    end
    v_in_z = v_phi ? minus_phi : minus_theta;
  end

  txbf_cordic #(.TAG_W(1), .VECTORING(1'b0)) u_cordic_v (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (v_issue),
    .in_vectoring (1'b0),
    .in_x         (v_in_x),
    .in_y         (v_in_y),
    .in_z         (v_in_z),
    .in_tag       (1'b0),
    .out_valid    (v_out_valid),
    .out_x        (v_out_x),
    .out_y        (v_out_y),
    .out_z        (v_out_z),
    .out_tag      (v_out_tag)
  );

  // Find the V result of the next cycle: the turned pairs at 31 to 38
  logic vw_write_next;
  logic vw_stream_next;
  logic vw_part_next;

  logic [1:0] vw_real_next;
  logic [1:0] vw_imaginary_next;

  always_comb begin
    vw_real_next = 2'b00;
    vw_imaginary_next = 2'b00;
    for (int s = 0; s < 2; s++) begin
      case (int'(stream_time_next[s]))
        T_V_REAL + LATENCY, T_V_REAL + LATENCY + 2, T_V_REAL + LATENCY + 4, T_V_REAL + LATENCY + 6 - SLOT: begin
          vw_real_next[s] = 1'b1;
        end
        T_V_REAL + LATENCY + 1, T_V_REAL + LATENCY + 3, T_V_REAL + LATENCY + 5 - SLOT, T_V_REAL + LATENCY + 7 - SLOT: begin
          vw_imaginary_next[s] = 1'b1;
        end
        default: begin
        end
      endcase
    end
    vw_write_next = (vw_real_next != 2'b00) || (vw_imaginary_next != 2'b00);
    vw_stream_next = vw_real_next[1] || vw_imaginary_next[1];
    vw_part_next = (vw_imaginary_next != 2'b00);
  end

  logic       vw_write;
  logic       vw_stream;
  logic       vw_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vw_write <= 1'b0;
    end else begin
      vw_write <= vw_write_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    vw_stream <= vw_stream_next;
    vw_part <= vw_part_next;
  end

  // Delay w's imaginary part by one cycle, for the operation after its real part
  always_ff @(posedge gated_clk) begin
    v_held_w <= v_out_y;
  end

  // Fill a stream's V with the identity by four shifts after it takes a tone
  // The row count needs no reset, because every fill starts it at 0.
  logic [1:0] v_fill_row [2];
  logic [1:0] v_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        v_fill[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (group_take[G_GROUP][s]) begin
          v_fill[s] <= 1'b1;
        end else if (v_fill[s]) begin
          v_fill[s] <= (v_fill_row[s] != 2'd3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (group_take[G_GROUP][s]) begin
        v_fill_row[s] <= '0;
      end else if (v_fill[s]) begin
        v_fill_row[s] <= v_fill_row[s] + 2'd1;
      end
    end
  end

  // Shift the V chains
  logic [1:0] vw_p;
  logic [1:0] vw_q;

  assign vw_p = pivot_p(v_pivot[vw_stream]);
  assign vw_q = pivot_q(v_pivot[vw_stream]);

  for (genvar s = 0; s < 2; s++) begin : stream_v
    for (genvar c = 0; c < 4; c++) begin : column
      for (genvar part = 0; part < 2; part++) begin : chain
        logic  read;
        logic  write;
        word_t tail;

        assign read = v_issue && v_stream == 1'(s) && v_column == 2'(c) && (v_phi || v_part == 1'(part));
        assign write = vw_write && v_out_valid && vw_stream == 1'(s) && vw_part == 1'(part)
                       && (vw_p == 2'(c) || vw_q == 2'(c));

        // Column 0 is always p and column 3 always q
        always_comb begin
          if (v_fill[s]) begin
            tail = (part == 0 && v_fill_row[s] == 2'(c)) ? ONE : '0;
          end else if (c == 0 || (c != 3 && vw_p == 2'(c))) begin
            tail = v_out_x;
          end else begin
            tail = v_out_y;
          end
        end

        always_ff @(posedge gated_clk) begin
          if (read || write || v_fill[s]) begin
            for (int r = 0; r < 3; r++) begin
              v_chain[s][c][part][r] <= v_chain[s][c][part][r + 1];
            end
            v_chain[s][c][part][3] <= tail;
          end
        end
      end
    end
  end

  // Fill the load buffer
  always_ff @(posedge gated_clk) begin
    if (g_valid) begin
      load_tone <= g_tone;
      for (int n = 0; n < 16; n++) begin
        load_word[n] <= g_data[WORD_W*n +: WORD_W];
      end
    end
  end

  // Load G of a stream, then update it from the G CORDIC
  // G[0][0] is only ever p and G[3][3] only q, so these two take the new diagonal from one side alone.
  for (genvar s = 0; s < 2; s++) begin : stream_g
    always_ff @(posedge gated_clk) begin
      if (group_take[G_GROUP][s]) begin
        stream_tone[s] <= load_tone;
      end
      for (int n = 0; n < 16; n++) begin
        if (group_take[G_GROUP][s]) begin
          g_word[s][n] <= load_word[n];
        end else if (gw_enable && gw_stream == 1'(s) && (gw_x_index == 4'(n) || gw_y_index == 4'(n))) begin
          if (n >= 4) begin
            g_word[s][n] <= gw_group_data[entry_group(4'(n))];
          end else if (n == 0 || (n != 3 && gw_x_index == 4'(n))) begin
            g_word[s][n] <= diag_high[WORD_W:1];
          end else begin
            g_word[s][n] <= diag_low[WORD_W:1];
          end
        end
      end
    end
  end

  // Fill the result buffer with the eigenvalues, then V column by column
  word_t result_word [2][36];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 4; n++) begin
        result_word[s][n] = g_word[s][n];
      end
      for (int n = 0; n < 32; n++) begin
        result_word[s][n + 4] = v_chain[s][n / 8][n % 2][(n / 2) % 4];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_hand_over[0] != 2'b00) begin
      res_tone <= stream_tone[group_hand_over[0][1]];
    end
    for (int n = 0; n < 36; n++) begin
      if (group_hand_over[n / GROUP_WORDS] != 2'b00) begin
        res_data[WORD_W*n +: WORD_W] <= result_word[group_hand_over[n / GROUP_WORDS][1]][n];
      end
    end
  end

endmodule
