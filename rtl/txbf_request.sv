// Request control and tone read sequencer

module txbf_request
  import txbf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_slot,
  output logic             sts_valid,
  input  logic             sts_ready,
  output logic [1:0]       sts_slot,
  output logic [1:0]       sts_code,
  input  logic [15:0]      age_limit,
  input  logic [3:0]       slot_complete,
  input  logic [3:0]       slot_complete_next,
  input  logic [3:0]       slot_bw40_next,
  input  logic [63:0]      slot_age_next,
  input  logic             row_valid,
  input  logic [1:0]       row_slot,
  output logic             rd_valid,
  output logic [8:0]       rd_addr,
  output logic [1:0]       rd_lane,
  input  logic             wr_next_valid,
  input  logic [8:0]       wr_next_addr,
  input  logic [LANES-1:0] lane_credit,
  output logic             station_start,
  output logic [6:0]       station_tones,
  input  logic             station_done
);

  localparam int SLOTS = 4;
  localparam int CREDITS = 3;

  // The first read is decided at edge R + 6 and sampled at R + 7, every later
  // one 4 edges after the last
  localparam logic [2:0] FIRST_GAP = 3'd4;
  localparam logic [2:0] READ_GAP = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    LAST,
    CLOSE,
    WAIT,
    REPORT
  } state_t;

  state_t     state;
  logic [1:0] slot;
  logic [6:0] tone;
  logic [1:0] lane;
  logic [2:0] gap;
  logic       overwritten;

  // Slot check against the state after the coming edge
  // A slot that completes at that edge starts at age 0, so only a slot that is
  // complete now is judged by its age.
  logic [SLOTS-1:0] stale_by_slot;
  logic             check_complete;
  logic             check_stale;
  logic             check_bw40;

  for (genvar s = 0; s < SLOTS; s++) begin : slots
    assign stale_by_slot[s] = slot_complete[s] && slot_age_next[16 * s +: 16] > age_limit;
  end

  assign check_complete = slot_complete_next[slot];
  assign check_stale = stale_by_slot[slot];
  assign check_bw40 = slot_bw40_next[slot];

  // Lane credits
  logic [LANES-1:0][1:0] credit;
  logic [3:0]            room;
  logic [LANES-1:0]      issue;
  logic                  read_next;

  always_comb begin
    room = '0;
    for (int l = 0; l < LANES; l++) begin
      room[l] = credit[l] != 2'd0;
      issue[l] = read_next && lane == 2'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 2'(CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] + 2'(lane_credit[l]) - 2'(issue[l]);
      end
    end
  end

  // Tone read
  // The read is registered, so the macros sample it one edge after it is
  // decided. It is held back while the ingest's next write goes to the same
  // word, because that write and the read would meet at the same edge.
  logic read_meets_write;

  assign read_meets_write = wr_next_valid && wr_next_addr == {slot, tone};
  assign read_next = state == READ && gap == 3'd0 && room[lane] && !read_meets_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
      rd_lane <= '0;
    end else begin
      rd_valid <= read_next;
      rd_addr <= {slot, tone};
      rd_lane <= lane;
    end
  end

  // Request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_ready <= 1'b0;
      sts_valid <= 1'b0;
      sts_code <= STS_DONE;
      slot <= '0;
      tone <= '0;
      lane <= '0;
      gap <= '0;
      overwritten <= 1'b0;
      station_start <= 1'b0;
      station_tones <= '0;
    end else begin
      station_start <= 1'b0;

      case (state)
        IDLE: begin
          req_ready <= 1'b1;
          if (req_valid && req_ready) begin
            req_ready <= 1'b0;
            slot <= req_slot;
            state <= CHECK;
          end
        end

        // Load the sequencer whatever the outcome, to keep the check's fan-out small
        CHECK: begin
          tone <= '0;
          lane <= '0;
          gap <= FIRST_GAP;
          overwritten <= 1'b0;
          if (!check_complete) begin
            sts_code <= STS_EMPTY;
            sts_valid <= 1'b1;
            state <= REPORT;
          end else if (check_stale) begin
            sts_code <= STS_STALE;
            sts_valid <= 1'b1;
            state <= REPORT;
          end else begin
            station_start <= 1'b1;
            station_tones <= check_bw40 ? 7'(TONES_40) : 7'(TONES_20);
            state <= READ;
          end
        end

        READ: begin
          if (row_valid && row_slot == slot) begin
            overwritten <= 1'b1;
          end
          if (read_next) begin
            tone <= tone + 7'd1;
            lane <= (lane == 2'(LANES - 1)) ? 2'd0 : lane + 2'd1;
            gap <= READ_GAP;
            if (tone == station_tones - 7'd1) begin
              state <= LAST;
            end
          end else if (gap != 3'd0) begin
            gap <= gap - 3'd1;
          end
        end

        // Count rows up to the edge at which the macros sample the last read
        LAST: begin
          if (row_valid && row_slot == slot) begin
            overwritten <= 1'b1;
          end
          state <= CLOSE;
        end

        CLOSE: begin
          if (row_valid && row_slot == slot) begin
            overwritten <= 1'b1;
          end
          state <= WAIT;
        end

        WAIT: begin
          if (station_done) begin
            sts_code <= overwritten ? STS_OVERWRITTEN : STS_DONE;
            sts_valid <= 1'b1;
            state <= REPORT;
          end
        end

        REPORT: begin
          if (sts_ready) begin
            sts_valid <= 1'b0;
            req_ready <= 1'b1;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  assign sts_slot = slot;

endmodule
