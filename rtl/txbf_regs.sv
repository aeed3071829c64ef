// Registers and calibration window

module txbf_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_req,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic        bridge_write,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        cal_enable,
  output logic        cal_write,
  output logic [8:0]  cal_addr,
  output logic [31:0] cal_wdata,
  input  logic [31:0] cal_rdata,
  input  logic        cal_rd_enable,
  input  logic [8:0]  cal_rd_addr,
  output logic [7:0]  slot_cfg,
  output logic [15:0] age_limit,
  output logic [15:0] tick_div,
  input  logic [3:0]  slot_complete,
  input  logic [3:0]  slot_open,
  input  logic [35:0] slot_rows,
  input  logic [63:0] slot_stamp,
  input  logic [63:0] slot_age,
  input  logic [15:0] time_now
);

  localparam logic [31:0] ID_VALUE = 32'h5458_4246;
  localparam logic [15:0] AGE_LIMIT_RESET = 16'h0400;
  localparam logic [15:0] TICK_DIV_RESET = 16'h00FF;
  localparam logic [7:0]  SLOT_CFG_RESET = 8'b0101_0101;

  // Word numbers below the calibration window
  localparam logic [8:0] WORD_ID = 9'd0;
  localparam logic [8:0] WORD_PARAMS = 9'd1;
  localparam logic [8:0] WORD_AGE_LIMIT = 9'd2;
  localparam logic [8:0] WORD_TICK_DIV = 9'd3;
  localparam logic [8:0] WORD_TIME = 9'd16;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAL_READ,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        dropped;
  logic [9:0]  word;
  logic [31:0] wdata;
  logic        write;
  logic        cal_select;
  logic        cal_hold;
  logic        finish;
  logic [8:0]  reg_word;
  logic [1:0]  slot;
  logic [31:0] read_value;

  // Synchronize the request
  txbf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_seen)
  );

  // Capture the held access once its request has arrived
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      word <= bridge_addr[11:2];
      wdata <= bridge_wdata;
      write <= bridge_write;
    end
  end

  assign cal_select = word[9];
  assign reg_word = word[8:0];
  assign slot = word[1:0];

  // Hold a calibration write back while the ingest reads a word of the same antenna
  // Port 1 would read an undefined value if port 0 wrote its word at the same edge. Comparing the antenna alone
  // keeps the tone mapping of the ingest out of this path, at the cost of holding a few writes that would be safe.
  assign cal_hold = write & cal_rd_enable & (cal_rd_addr[1:0] == word[1:0]);

  // Drive port 0 of the calibration macro
  assign cal_enable = (state == ACCESS) & cal_select & ~cal_hold;
  assign cal_write = (state == ACCESS) & write;
  assign cal_addr = word[8:0];
  assign cal_wdata = wdata;

  // Decide when the access is done
  assign finish = (state == CAL_READ) | ((state == ACCESS) & (~cal_select | (write & ~cal_hold)));

  // Serve the request
  // An access whose request fell before it was done has lost its transfer to presetn. It still takes effect,
  // but gets no acknowledge, so that no later request can take that acknowledge as its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            dropped <= 1'b0;
            state <= ACCESS;
          end
        end
        ACCESS, CAL_READ: begin
          if (!req_seen) begin
            dropped <= 1'b1;
          end
          if (finish && req_seen && !dropped) begin
            bridge_ack <= 1'b1;
            state <= ANSWER;
          end else if (finish) begin
            state <= IDLE;
          end else if (cal_select && !write) begin
            state <= CAL_READ;
          end
        end
        ANSWER: begin
          if (!req_seen) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Select the register read
  always_comb begin
    read_value = '0;
    case (reg_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_PARAMS: read_value[2:0] = 3'(LANES);
      WORD_AGE_LIMIT: read_value[15:0] = age_limit;
      WORD_TICK_DIV: read_value[15:0] = tick_div;
      9'd4, 9'd5, 9'd6, 9'd7: read_value[1:0] = slot_cfg[2*slot +: 2];
      9'd8, 9'd9, 9'd10, 9'd11: begin
        read_value[8:0] = slot_rows[9*slot +: 9];
        read_value[9] = slot_open[slot];
        read_value[10] = slot_complete[slot];
        read_value[31:16] = slot_stamp[16*slot +: 16];
      end
      9'd12, 9'd13, 9'd14, 9'd15: read_value[15:0] = slot_age[16*slot +: 16];
      WORD_TIME: read_value[15:0] = time_now;
      default: read_value = '0;
    endcase
  end

  // Hold the read data for the acknowledge
  // No reset here: the pclk side may be taking these bits while rst_n is asserted.
  always_ff @(posedge clk) begin
    if (state == ACCESS && !cal_select) begin
      bridge_rdata <= write ? '0 : read_value;
    end else if (state == ACCESS && write) begin
      bridge_rdata <= '0;
    end else if (state == CAL_READ) begin
      bridge_rdata <= cal_rdata;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_RESET;
      tick_div <= TICK_DIV_RESET;
      slot_cfg <= SLOT_CFG_RESET;
    end else if (state == ACCESS && !cal_select && write) begin
      case (reg_word)
        WORD_AGE_LIMIT: age_limit <= wdata[15:0];
        WORD_TICK_DIV: tick_div <= wdata[15:0];
        9'd4: slot_cfg[1:0] <= wdata[1:0];
        9'd5: slot_cfg[3:2] <= wdata[1:0];
        9'd6: slot_cfg[5:4] <= wdata[1:0];
        9'd7: slot_cfg[7:6] <= wdata[1:0];
        default: ;
      endcase
    end
  end

endmodule
