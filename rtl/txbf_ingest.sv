// Channel ingest and slot bookkeeping

module txbf_ingest
  import txbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ch_valid,
  input  logic [95:0]  ch_row,
  input  logic [6:0]   ch_tone,
  input  logic [1:0]   ch_ant,
  input  logic [1:0]   ch_slot,
  input  logic [7:0]   slot_cfg,
  input  logic [15:0]  tick_div,
  output logic         cal_rd_enable,
  output logic [8:0]   cal_rd_addr,
  input  logic [31:0]  cal_rd_data,
  output logic         wr_valid,
  output logic [1:0]   wr_ant,
  output logic [8:0]   wr_addr,
  output logic [95:0]  wr_data,
  output logic         wr_next_valid,
  output logic [8:0]   wr_next_addr,
  output logic         row_valid,
  output logic [1:0]   row_slot,
  output logic [3:0]   slot_complete_next,
  output logic [3:0]   slot_bw40_next,
  output logic [63:0]  slot_age_next,
  output logic [3:0]   slot_complete,
  output logic [3:0]   slot_open,
  output logic [35:0]  slot_rows,
  output logic [63:0]  slot_stamp,
  output logic [63:0]  slot_age,
  output logic [15:0]  time_now
);

  localparam int SLOTS = 4;
  localparam int ELEMENTS = 4;
  localparam logic [8:0] LAST_ROW_40 = 9'(4 * TONES_40 - 1);
  localparam logic [8:0] LAST_ROW_20 = 9'(4 * TONES_20 - 1);

  // Port registers
  logic        port_valid;
  logic [95:0] port_row;
  logic [6:0]  port_tone;
  logic [1:0]  port_ant;
  logic [1:0]  port_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_valid) begin
      port_row <= ch_row;
      port_tone <= ch_tone;
      port_ant <= ch_ant;
      port_slot <= ch_slot;
    end
  end

  assign row_valid = port_valid;
  assign row_slot = port_slot;

  // Slot state
  logic [SLOTS-1:0]       open_q;
  logic [SLOTS-1:0]       complete_q;
  logic [SLOTS-1:0]       bw40_q;
  logic [SLOTS-1:0]       upper_q;
  logic [SLOTS-1:0][8:0]  rows_q;
  logic [SLOTS-1:0][15:0] stamp_q;
  logic [SLOTS-1:0][15:0] age_q;
  logic [15:0]            time_q;
  logic [15:0]            tick_count;
  logic                   tick;

  // Decode the row at the port
  logic       port_start;
  logic       port_bw40;
  logic       port_upper;
  logic       port_in_range;
  logic       port_accept;
  logic [7:0] tone_upper;
  logic [6:0] tone_40;

  assign port_start = port_valid && port_tone == 7'd0 && port_ant == 2'd0;

  // A start row takes the configuration register, every other row the slot's copy
  assign port_bw40 = port_start ? slot_cfg[2 * port_slot] : bw40_q[port_slot];
  assign port_upper = port_start ? slot_cfg[2 * port_slot + 1] : upper_q[port_slot];

  assign port_in_range = port_bw40 ? port_tone < 7'(TONES_40) : port_tone < 7'(TONES_20);
  assign port_accept = port_valid && (port_start || open_q[port_slot]) && port_in_range;

  // Map the tone onto the 40 MHz calibration grid
  always_comb begin
    tone_upper = {1'b0, port_tone} + ((port_tone < 7'd28) ? 8'd59 : 8'd60);
    if (port_bw40) begin
      tone_40 = port_tone;
    end else if (port_upper) begin
      tone_40 = (tone_upper > 8'(TONES_40 - 1)) ? 7'(TONES_40 - 1) : tone_upper[6:0];
    end else if (port_tone < 7'd2) begin
      tone_40 = 7'd0;
    end else if (port_tone < 7'd28) begin
      tone_40 = port_tone - 7'd2;
    end else begin
      tone_40 = port_tone - 7'd1;
    end
  end

  assign cal_rd_enable = port_accept;
  assign cal_rd_addr = {tone_40, port_ant};

  // Time base
  // The tick is registered from a down counter, so a new divide ratio takes
  // effect after the next tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
      time_q <= '0;
    end else begin
      tick <= tick_count == 16'd0;
      if (tick_count == 16'd0) begin
        tick_count <= tick_div;
      end else begin
        tick_count <= tick_count - 16'd1;
      end
      if (tick) begin
        time_q <= time_q + 16'd1;
      end
    end
  end

  // Next slot state, with the row at the port counted
  // A slot finishes on an in-range row that finds it one row short. The flag
  // is registered, so the completion seen by the request is only a few gates
  // from the port registers.
  logic [SLOTS-1:0]       short_q;
  logic [SLOTS-1:0]       short_d;
  logic [SLOTS-1:0]       open_d;
  logic [SLOTS-1:0]       complete_d;
  logic [SLOTS-1:0]       bw40_d;
  logic [SLOTS-1:0]       upper_d;
  logic [SLOTS-1:0][8:0]  rows_d;
  logic [SLOTS-1:0][15:0] stamp_d;
  logic [SLOTS-1:0][15:0] age_step;
  logic [SLOTS-1:0][15:0] age_d;
  logic                   port_row_start;
  logic                   port_below_20;
  logic                   port_below_40;

  assign port_row_start = port_tone == 7'd0 && port_ant == 2'd0;
  assign port_below_20 = port_tone < 7'(TONES_20);
  assign port_below_40 = port_tone < 7'(TONES_40);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic hit;
      logic start;
      logic count;
      logic finish;

      hit = port_valid && port_slot == 2'(s);
      start = hit && port_row_start;
      count = port_accept && port_slot == 2'(s);
      finish = hit && !port_row_start && short_q[s] && (bw40_q[s] ? port_below_40 : port_below_20);

      open_d[s] = open_q[s];
      complete_d[s] = !start && (complete_q[s] || finish);
      bw40_d[s] = start ? slot_cfg[2 * s] : bw40_q[s];
      upper_d[s] = upper_q[s];
      rows_d[s] = rows_q[s];
      stamp_d[s] = stamp_q[s];

      // Age in ticks, held at the top
      age_step[s] = age_q[s];
      if (tick && age_q[s] != 16'hffff) begin
        age_step[s] = age_q[s] + 16'd1;
      end
      age_d[s] = age_step[s];

      if (start) begin
        open_d[s] = 1'b1;
        upper_d[s] = slot_cfg[2 * s + 1];
        rows_d[s] = 9'd1;
      end else if (count) begin
        rows_d[s] = rows_q[s] + 9'd1;
      end

      if (finish) begin
        open_d[s] = 1'b0;
        stamp_d[s] = time_q;
        age_d[s] = '0;
      end

      short_d[s] = open_d[s] && rows_d[s] == (bw40_d[s] ? LAST_ROW_40 : LAST_ROW_20);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      short_q <= '0;
      complete_q <= '0;
      bw40_q <= '0;
      upper_q <= '0;
      rows_q <= '0;
      stamp_q <= '0;
      age_q <= '0;
    end else begin
      open_q <= open_d;
      short_q <= short_d;
      complete_q <= complete_d;
      bw40_q <= bw40_d;
      upper_q <= upper_d;
      rows_q <= rows_d;
      stamp_q <= stamp_d;
      age_q <= age_d;
    end
  end

  assign slot_complete_next = complete_d;
  assign slot_bw40_next = bw40_d;
  // Leave a completion out of the age the request sees, because the request
  // judges the age of complete slots only
  assign slot_age_next = age_step;
  assign slot_complete = complete_q;
  assign slot_open = open_q;
  assign slot_rows = rows_q;
  assign slot_stamp = stamp_q;
  assign slot_age = age_q;
  assign time_now = time_q;

  // Coefficient read, E0 + 1
  logic        read_valid;
  logic [95:0] read_row;
  logic [1:0]  read_ant;
  logic [8:0]  read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      read_row <= port_row;
      read_ant <= port_ant;
      read_addr <= {port_slot, port_tone};
    end
  end

  // Coefficient capture, E0 + 2
  // The capture registers load every cycle and feed only the multipliers,
  // because the macro leaves them half a cycle. Each element has a copy of its
  // own, which keeps the wires from the macro to the multipliers short.
  logic        capture_valid;
  logic [95:0] capture_row;
  logic [1:0]  capture_ant;
  logic [8:0]  capture_addr;
  logic [31:0] coefficient [ELEMENTS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < ELEMENTS; k++) begin
      coefficient[k] <= cal_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_row <= read_row;
      capture_ant <= read_ant;
      capture_addr <= read_addr;
    end
  end

  // Multiplier clock
  logic product_valid;
  logic sum_valid;
  logic multiply_clk;

  txbf_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (capture_valid || product_valid),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= capture_valid;
      sum_valid <= product_valid;
    end
  end

  // Partial products, E0 + 3, and sums, E0 + 4
  // Each 12 x 16 product is split at bit 8 of the coefficient, so that no
  // stage holds a whole multiplier. The sums add the rounding constant.
  logic [1:0]        product_ant;
  logic [8:0]        product_addr;
  logic [1:0]        sum_ant;
  logic [8:0]        sum_addr;

  always_ff @(posedge multiply_clk) begin
    product_ant <= capture_ant;
    product_addr <= capture_addr;
    sum_ant <= product_ant;
    sum_addr <= product_addr;
  end

  logic [ELEMENTS-1:0][11:0] rounded_i;
  logic [ELEMENTS-1:0][11:0] rounded_q;

  for (genvar k = 0; k < ELEMENTS; k++) begin : elements
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [7:0]  coefficient_i_high;
    logic signed [8:0]  coefficient_i_low;
    logic signed [7:0]  coefficient_q_high;
    logic signed [8:0]  coefficient_q_low;
    logic signed [19:0] product_ii_high;
    logic signed [19:0] product_ii_low;
    logic signed [19:0] product_qq_high;
    logic signed [19:0] product_qq_low;
    logic signed [19:0] product_iq_high;
    logic signed [19:0] product_iq_low;
    logic signed [19:0] product_qi_high;
    logic signed [19:0] product_qi_low;
    logic signed [28:0] sum_re;
    logic signed [28:0] sum_im;
    logic signed [14:0] shifted_re;
    logic signed [14:0] shifted_im;

    assign sample_i = capture_row[24 * k + 12 +: 12];
    assign sample_q = capture_row[24 * k +: 12];
    assign coefficient_i_high = coefficient[k][31:24];
    assign coefficient_i_low = {1'b0, coefficient[k][23:16]};
    assign coefficient_q_high = coefficient[k][15:8];
    assign coefficient_q_low = {1'b0, coefficient[k][7:0]};

    always_ff @(posedge multiply_clk) begin
      product_ii_high <= sample_i * coefficient_i_high;
      product_ii_low <= sample_i * coefficient_i_low;
      product_qq_high <= sample_q * coefficient_q_high;
      product_qq_low <= sample_q * coefficient_q_low;
      product_iq_high <= sample_i * coefficient_q_high;
      product_iq_low <= sample_i * coefficient_q_low;
      product_qi_high <= sample_q * coefficient_i_high;
      product_qi_low <= sample_q * coefficient_i_low;
      sum_re <= ((29'(product_ii_high) - 29'(product_qq_high)) <<< 8) + 29'(product_ii_low) - 29'(product_qq_low) + 29'sd8192;
      sum_im <= ((29'(product_iq_high) + 29'(product_qi_high)) <<< 8) + 29'(product_iq_low) + 29'(product_qi_low) + 29'sd8192;
    end

    // Saturate to 12 bits
    assign shifted_re = sum_re[28:14];
    assign shifted_im = sum_im[28:14];

    always_comb begin
      if (shifted_re > 15'sd2047) begin
        rounded_i[k] = 12'h7ff;
      end else if (shifted_re < -15'sd2048) begin
        rounded_i[k] = 12'h800;
      end else begin
        rounded_i[k] = shifted_re[11:0];
      end
      if (shifted_im > 15'sd2047) begin
        rounded_q[k] = 12'h7ff;
      end else if (shifted_im < -15'sd2048) begin
        rounded_q[k] = 12'h800;
      end else begin
        rounded_q[k] = shifted_im[11:0];
      end
    end
  end

  // Export the write of the edge after next, for the read interlock
  assign wr_next_valid = sum_valid;
  assign wr_next_addr = sum_addr;

  // Store write, E0 + 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      wr_ant <= sum_ant;
      wr_addr <= sum_addr;
      for (int k = 0; k < ELEMENTS; k++) begin
        wr_data[24 * k +: 24] <= {rounded_i[k], rounded_q[k]};
      end
    end
  end

endmodule
