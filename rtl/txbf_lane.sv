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

  // Place the operations within a slot. With SLOT = 36 and the second stream HALF later, the
  // two streams never meet on either CORDIC, and every write of a rotation lands
  // before the next rotation reads it.
  localparam int T_VEC1 = 0;
  localparam int T_VEC2 = LATENCY;
  localparam int T_G_PHI = LATENCY + 1;
  localparam int T_G_REAL = 2 * LATENCY + 2;
  localparam int T_V_PHI = LATENCY + 1;
  localparam int T_V_REAL = 2 * LATENCY + 1;
  localparam int T_LAST_WRITE = T_V_REAL + 7 + LATENCY - SLOT;

  // Name the G operations (tag bits 2:0)
  localparam logic [2:0] OP_VEC1 = 3'd0;
  localparam logic [2:0] OP_VEC2 = 3'd1;
  localparam logic [2:0] OP_PHI = 3'd2;
  localparam logic [2:0] OP_REAL = 3'd4;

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
  word_t         v_word [2][32];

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
  // Groups 0 to 3 hold nine result words each, with the V words behind them, and group 4 the G words.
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
          T_G_PHI, T_G_PHI + 1: begin
            g_issue_ahead = 1'b1;
            g_stream_ahead = 1'(s);
            g_op_ahead = OP_PHI | 3'(int'(stream_time_ahead[s]) - T_G_PHI);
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
  logic [3:0] vec1_word;

  always_comb begin
    vec1_issue = 1'b0;
    vec1_stream = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (state_next[s] == RUN && stream_time_next[s] == 6'(T_VEC1)) begin
        vec1_issue = 1'b1;
        vec1_stream = 1'(s);
      end
    end
    vec1_word = 4'd4 + {pivot_next[vec1_stream], 1'b0};
  end

  // Decode the G operands of the next cycle
  logic [1:0] g_p;
  logic [1:0] g_q;
  logic [1:0] g_j;
  logic [3:0] g_read_a;
  logic [3:0] g_read_b;
  logic       g_negate_a_next;
  logic       g_negate_b_next;

  always_comb begin
    g_p = pivot_p(g_pivot_next);
    g_q = pivot_q(g_pivot_next);
    g_j = pivot_j(g_pivot_next, g_op_next[1]);
    g_read_a = entry_word(g_p, g_q);
    g_read_b = entry_word(g_p, g_q) | 4'd1;
    g_negate_a_next = 1'b0;
    g_negate_b_next = 1'b0;
    case (g_op_next)
      OP_VEC2: begin
        g_read_a = {2'b00, g_p};
        g_read_b = {2'b00, g_q};
      end
      OP_PHI, OP_PHI | 3'd1: begin
        g_j = pivot_j(g_pivot_next, g_op_next[0]);
        g_read_a = entry_word(g_q, g_j);
        g_read_b = entry_word(g_q, g_j) | 4'd1;
        g_negate_b_next = (g_q > g_j);
      end
      OP_REAL, OP_REAL | 3'd1, OP_REAL | 3'd2, OP_REAL | 3'd3: begin
        g_read_a = entry_word(g_p, g_j) | {3'b000, g_op_next[0]};
        g_negate_a_next = g_op_next[0] && (g_p > g_j);
      end
      default: begin
      end
    endcase
  end

  // Register the G operation, its one-hot operand selects and its sources
  logic       g_issue;
  logic       g_stream;
  logic [2:0] g_op;
  logic [2:0] g_pivot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_issue <= 1'b0;
    end else begin
      g_issue <= vec1_issue || g_issue_next;
    end
  end

  always_ff @(posedge clk) begin
    g_stream <= vec1_issue ? vec1_stream : g_stream_next;
    g_op <= vec1_issue ? OP_VEC1 : g_op_next;
    g_pivot <= vec1_issue ? pivot_next[vec1_stream] : g_pivot_next;
  end

  logic [15:0] g_select_a [2];
  logic [15:0] g_select_b [2];
  logic        g_negate_a;
  logic        g_negate_b;
  logic        g_difference;
  logic        g_vectoring;
  logic        g_y_from_b;
  logic        g_y_from_cordic;
  logic [3:0]  g_y_turned;
  logic        g_z_phi;
  logic        g_z_theta;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 16; n++) begin
        g_select_a[s][n] <= (vec1_issue && vec1_stream == 1'(s) && vec1_word == 4'(n))
                            || (g_issue_next && g_stream_next == 1'(s) && g_read_a == 4'(n));
        g_select_b[s][n] <= (vec1_issue && vec1_stream == 1'(s) && (vec1_word | 4'd1) == 4'(n))
                            || (g_issue_next && g_stream_next == 1'(s) && g_read_b == 4'(n));
      end
    end
    g_negate_a <= g_issue_next && g_negate_a_next;
    g_negate_b <= g_issue_next && g_negate_b_next;
    g_difference <= g_issue_next && (g_op_next == OP_VEC2);
    g_vectoring <= vec1_issue || (g_issue_next && g_op_next == OP_VEC2);
    g_y_from_b <= vec1_issue || (g_issue_next && g_op_next[2:1] == OP_PHI[2:1]);
    g_y_from_cordic <= g_issue_next && (g_op_next == OP_VEC2);
    for (int n = 0; n < 4; n++) begin
      g_y_turned[n] <= g_issue_next && g_op_next[2] && (g_op_next[1:0] == 2'(n));
    end
    g_z_phi <= g_issue_next && (g_op_next[2:1] == OP_PHI[2:1]);
    g_z_theta <= g_issue_next && g_op_next[2];
  end

  // Select the G operands
  angle_t     phi;
  angle_t     minus_phi;
  angle_t     minus_theta;
  // Hold -theta twice, once beside each CORDIC, because the two may be placed far apart
  angle_t     v_minus_theta;
  word_t      diag_p;
  word_t      diag_q;
  logic signed [WORD_W:0] diag_sum;
  word_t      phi_turned [2][2];

  word_t      g_a;
  word_t      g_b;
  word_t      g_b_signed;

  logic       g_in_vectoring;
  word_t      g_in_x;
  word_t      g_in_y;
  angle_t     g_in_z;

  logic       g_out_valid;
  word_t      g_out_x;
  word_t      g_out_y;
  angle_t     g_out_z;
  logic [6:0] g_out_tag;

  always_comb begin
    g_a = '0;
    g_b = '0;
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 16; n++) begin
        g_a = g_a | (g_word[s][n] & {WORD_W{g_select_a[s][n]}});
        g_b = g_b | (g_word[s][n] & {WORD_W{g_select_b[s][n]}});
      end
    end

    g_in_vectoring = g_vectoring;
    if (g_difference) begin
      g_in_x = g_a - g_b;
    end else if (g_negate_a) begin
      g_in_x = -g_a;
    end else begin
      g_in_x = g_a;
    end
    g_b_signed = g_negate_b ? -g_b : g_b;
    g_in_y = (g_b_signed & {WORD_W{g_y_from_b}}) | ((g_out_x <<< 1) & {WORD_W{g_y_from_cordic}});
    for (int n = 0; n < 4; n++) begin
      g_in_y = g_in_y | (phi_turned[n / 2][n % 2] & {WORD_W{g_y_turned[n]}});
    end
    g_in_z = (phi & {ANGLE_W{g_z_phi}}) | (minus_theta & {ANGLE_W{g_z_theta}});
  end

  txbf_cordic #(.TAG_W(7)) u_cordic_g (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (g_issue),
    .in_vectoring (g_in_vectoring),
    .in_x         (g_in_x),
    .in_y         (g_in_y),
    .in_z         (g_in_z),
    .in_tag       ({g_stream, g_pivot, g_op}),
    .out_valid    (g_out_valid),
    .out_x        (g_out_x),
    .out_y        (g_out_y),
    .out_z        (g_out_z),
    .out_tag      (g_out_tag)
  );

  // Write G results through two ports
  logic       gw_stream;
  logic [2:0] gw_op;
  logic [2:0] gw_pivot;
  logic [1:0] gw_p;
  logic [1:0] gw_q;
  logic [1:0] gw_j;
  logic       gw_enable;
  logic [3:0] gw_x_index;
  logic [3:0] gw_y_index;
  word_t      gw_x_data;
  word_t      gw_y_data;
  logic signed [WORD_W+1:0] diag_high;
  logic signed [WORD_W+1:0] diag_low;

  always_comb begin
    gw_stream = g_out_tag[6];
    gw_pivot = g_out_tag[5:3];
    gw_op = g_out_tag[2:0];
    gw_p = pivot_p(gw_pivot);
    gw_q = pivot_q(gw_pivot);
    gw_j = pivot_j(gw_pivot, gw_op[1]);
    diag_high = diag_sum + g_out_x;
    diag_low = diag_sum - g_out_x;
    gw_enable = g_out_valid && (gw_op != OP_PHI) && (gw_op != (OP_PHI | 3'd1));
    gw_x_index = entry_word(gw_p, gw_j) | {3'b000, gw_op[0]};
    gw_y_index = entry_word(gw_q, gw_j) | {3'b000, gw_op[0]};
    gw_x_data = g_out_x;
    gw_y_data = g_out_y;
    case (gw_op)
      OP_VEC1: begin
        gw_x_index = entry_word(gw_p, gw_q);
        gw_y_index = entry_word(gw_p, gw_q) | 4'd1;
        gw_x_data = '0;
        gw_y_data = '0;
      end
      OP_VEC2: begin
        gw_x_index = {2'b00, gw_p};
        gw_y_index = {2'b00, gw_q};
        gw_x_data = diag_high[WORD_W:1];
        gw_y_data = diag_low[WORD_W:1];
      end
      default: begin
        if (gw_op[0] && gw_p > gw_j) begin
          gw_x_data = -g_out_x;
        end
        if (gw_op[0] && gw_q > gw_j) begin
          gw_y_data = -g_out_y;
        end
      end
    endcase
  end

  // Keep the angles and turned entries of a rotation. The streams share these registers,
  // because one stream's lifetimes end before the other's begin.
  word_t w_turned [4][2];

  always_ff @(posedge gated_clk) begin
    if (g_issue && g_difference) begin
      diag_p <= g_a;
      diag_q <= g_b;
    end
    // Add the diagonal in every cycle: the operands stand still from the second vectoring until
    // its result returns, and the other stream takes them only half a slot later.
    diag_sum <= diag_p + diag_q;
    if (g_out_valid && g_out_tag[2:0] == OP_VEC1) begin
      phi <= g_out_z;
      minus_phi <= -g_out_z;
    end
    if (g_out_valid && g_out_tag[2:0] == OP_VEC2) begin
      minus_theta <= -{g_out_z[15], g_out_z[15:1]};
      v_minus_theta <= -{g_out_z[15], g_out_z[15:1]};
    end
    if (g_out_valid && g_out_tag[2:1] == OP_PHI[2:1]) begin
      phi_turned[g_out_tag[0]][0] <= g_out_x;
      phi_turned[g_out_tag[0]][1] <= g_out_y;
    end
  end

  // Find the stream and V operation two cycles ahead
  logic       v_issue_ahead;
  logic       v_stream_ahead;
  logic [3:0] v_op_ahead;
  logic [2:0] v_pivot_ahead;

  always_comb begin
    v_issue_ahead = 1'b0;
    v_stream_ahead = 1'b0;
    v_op_ahead = '0;
    for (int s = 0; s < 2; s++) begin
      if (state[s] == RUN) begin
        if (int'(stream_time_ahead[s]) >= T_V_PHI && int'(stream_time_ahead[s]) < T_V_PHI + 4) begin
          v_issue_ahead = 1'b1;
          v_stream_ahead = 1'(s);
          v_op_ahead = 4'(int'(stream_time_ahead[s]) - T_V_PHI);
        end
        if (int'(stream_time_ahead[s]) >= T_V_REAL && int'(stream_time_ahead[s]) < T_V_REAL + 8) begin
          v_issue_ahead = 1'b1;
          v_stream_ahead = 1'(s);
          v_op_ahead = 4'b1000 | 4'(int'(stream_time_ahead[s]) - T_V_REAL);
        end
      end
    end
    v_pivot_ahead = pivot[v_stream_ahead];
  end

  logic       v_issue_next;
  logic       v_stream_next;
  logic [3:0] v_op_next;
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
    v_op_next <= v_op_ahead;
    v_pivot_next <= v_pivot_ahead;
  end

  // Decode the V operands of the next cycle: V[r][q] turned by -phi, then (V[r][p], w) turned by -theta
  logic [1:0] v_p;
  logic [1:0] v_q;
  logic [1:0] v_row;
  logic       v_part;
  logic [4:0] v_read_a;
  logic [4:0] v_read_b;

  always_comb begin
    v_p = pivot_p(v_pivot_next);
    v_q = pivot_q(v_pivot_next);
    v_row = v_op_next[3] ? v_op_next[2:1] : v_op_next[1:0];
    v_part = v_op_next[3] && v_op_next[0];
    v_read_a = v_op_next[3] ? {v_p, v_row, v_part} : {v_q, v_row, 1'b0};
    v_read_b = {v_q, v_row, 1'b1};
  end

  // Register the V operation, its one-hot operand selects and its sources
  logic       v_issue;
  logic       v_stream;
  logic [3:0] v_op;
  logic [2:0] v_pivot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_issue <= 1'b0;
    end else begin
      v_issue <= v_issue_next;
    end
  end

  always_ff @(posedge clk) begin
    v_stream <= v_stream_next;
    v_op <= v_op_next;
    v_pivot <= v_pivot_next;
  end

  logic [31:0] v_select_a [2];
  logic [31:0] v_select_b [2];
  logic        v_y_from_cordic;
  logic [7:0]  v_y_turned;
  logic        v_z_phi;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 32; n++) begin
        v_select_a[s][n] <= v_issue_next && (v_stream_next == 1'(s)) && (v_read_a == 5'(n));
        v_select_b[s][n] <= v_issue_next && (v_stream_next == 1'(s)) && (v_read_b == 5'(n)) && !v_op_next[3];
      end
    end
    // Take w of row 0 straight from the CORDIC, which delivers it in the cycle of its use
    v_y_from_cordic <= (v_op_next == 4'b1000);
    for (int n = 0; n < 8; n++) begin
      v_y_turned[n] <= v_op_next[3] && (v_op_next[2:0] != 3'd0) && ({v_row, v_part} == 3'(n));
    end
    v_z_phi <= !v_op_next[3];
  end

  // Select the V operands
  word_t      v_in_x;
  word_t      v_in_y;
  angle_t     v_in_z;

  logic       v_out_valid;
  word_t      v_out_x;
  word_t      v_out_y;
  angle_t     v_out_z;
  logic [8:0] v_out_tag;

  always_comb begin
    v_in_x = '0;
    v_in_y = v_out_x & {WORD_W{v_y_from_cordic}};
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 32; n++) begin
        v_in_x = v_in_x | (v_word[s][n] & {WORD_W{v_select_a[s][n]}});
        v_in_y = v_in_y | (v_word[s][n] & {WORD_W{v_select_b[s][n]}});
      end
    end
    for (int n = 0; n < 8; n++) begin
      v_in_y = v_in_y | (w_turned[n / 2][n % 2] & {WORD_W{v_y_turned[n]}});
    end
    v_in_z = v_z_phi ? minus_phi : v_minus_theta;
  end

  // Carry p and q rather than the pivot, so that the write needs no decode
  txbf_cordic #(.TAG_W(9)) u_cordic_v (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (v_issue),
    .in_vectoring (1'b0),
    .in_x         (v_in_x),
    .in_y         (v_in_y),
    .in_z         (v_in_z),
    .in_tag       ({v_stream, pivot_p(v_pivot), pivot_q(v_pivot), v_op}),
    .out_valid    (v_out_valid),
    .out_x        (v_out_x),
    .out_y        (v_out_y),
    .out_z        (v_out_z),
    .out_tag      (v_out_tag)
  );

  // Write V results
  logic       vw_stream;
  logic       vw_enable;
  logic [4:0] vw_x_index;
  logic [4:0] vw_y_index;

  always_comb begin
    vw_stream = v_out_tag[8];
    vw_enable = v_out_valid && v_out_tag[3];
    vw_x_index = {v_out_tag[7:6], v_out_tag[2:1], v_out_tag[0]};
    vw_y_index = {v_out_tag[5:4], v_out_tag[2:1], v_out_tag[0]};
  end

  always_ff @(posedge gated_clk) begin
    if (v_out_valid && !v_out_tag[3]) begin
      w_turned[v_out_tag[1:0]][0] <= v_out_x;
      w_turned[v_out_tag[1:0]][1] <= v_out_y;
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

  // Load G and V of a stream, then update them from the CORDICs
  for (genvar s = 0; s < 2; s++) begin : stream_matrix
    always_ff @(posedge gated_clk) begin
      if (group_take[G_GROUP][s]) begin
        stream_tone[s] <= load_tone;
      end
      for (int n = 0; n < 16; n++) begin
        if (group_take[G_GROUP][s]) begin
          g_word[s][n] <= load_word[n];
        end else if (gw_enable && gw_stream == 1'(s) && gw_x_index == 4'(n)) begin
          g_word[s][n] <= gw_x_data;
        end else if (gw_enable && gw_stream == 1'(s) && gw_y_index == 4'(n)) begin
          g_word[s][n] <= gw_y_data;
        end
      end
      for (int n = 0; n < 32; n++) begin
        if (group_take[(n + 4) / GROUP_WORDS][s]) begin
          v_word[s][n] <= ((n % 2 == 0) && (n / 8 == (n / 2) % 4)) ? ONE : '0;
        end else if (vw_enable && vw_stream == 1'(s) && vw_x_index == 5'(n)) begin
          v_word[s][n] <= v_out_x;
        end else if (vw_enable && vw_stream == 1'(s) && vw_y_index == 5'(n)) begin
          v_word[s][n] <= v_out_y;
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
        result_word[s][n + 4] = v_word[s][n];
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
