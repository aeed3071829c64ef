// APB slave and bridge, pclk side

module txbf_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_rst_n,
  output logic        bridge_req,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    WAKE,
    SETTLE,
    IDLE,
    REQUEST,
    CONFIRM
  } state_t;

  state_t state;
  logic   clk_ready;
  logic   ack_seen;
  logic   mapped;
  logic   start;
  logic   refuse;
  logic   raise;

  // Synchronize the clk-domain reset state and the acknowledge
  txbf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_clk_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (clk_rst_n),
    .q     (clk_ready)
  );

  txbf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  // Decode the address: aligned words up to 0x040, and the calibration window from 0x800
  assign mapped = (apb_paddr[1:0] == 2'b00) & (apb_paddr[11] | (apb_paddr[10:2] <= 9'd16));

  // Start in the setup phase, or in an access phase whose setup fell in reset,
  // but never in the access phase that pready is ending
  assign start = apb_psel & ~(apb_penable & apb_pready);
  assign refuse = ~mapped | ~clk_ready;
  assign raise = (state == IDLE) & start & ~refuse & ~ack_seen;

  // Run the transfer
  // WAKE and SETTLE let both synchronizers fill after reset. A request cut by presetn has its acknowledge
  // low again within four clk cycles, before the first sample that IDLE reads.
  // CONFIRM ends the transfer only if the acknowledge is still high a cycle after the read data were
  // taken, so that an acknowledge cut short by rst_n is never taken as the answer.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAKE;
      bridge_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        WAKE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= IDLE;
        end
        IDLE: begin
          if (start && refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (raise) begin
            bridge_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            apb_prdata <= bridge_rdata;
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (ack_seen) begin
            apb_pready <= 1'b1;
            bridge_req <= 1'b0;
            state <= IDLE;
          end else begin
            state <= REQUEST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bridge_addr[1:0] = 2'b00;

  // Hold the access while the request is raised
  // These registers have no reset, so that presetn cannot change an access that the clk side may still take.
  always_ff @(posedge pclk) begin
    if (raise) begin
      bridge_addr[11:2] <= apb_paddr[11:2];
      bridge_wdata <= apb_pwdata;
      bridge_write <= apb_pwrite;
    end
  end

endmodule
