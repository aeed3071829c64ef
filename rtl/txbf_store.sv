// Channel store

module txbf_store
  import txbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [1:0]   wr_ant,
  input  logic [8:0]   wr_addr,
  input  logic [95:0]  wr_data,
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  input  logic [1:0]   rd_lane,
  output logic         h_valid,
  output logic [6:0]   h_tone,
  output logic [1:0]   h_lane,
  output logic [383:0] h_data
);

  // Check the request's interlock
  // The macro model leaves a read undefined when the write of the same edge
  // goes to its address, and the request holds such a read back a cycle.
  always_ff @(posedge clk) begin
    if (rd_valid && wr_valid) begin
      assert (rd_addr != wr_addr);
    end
  end

  // Macros and their capture registers
  // Each capture register loads every cycle and sits beside its macro's read
  // pins, because the read data leaves it only half a cycle.
  logic [STORE_MACROS-1:0][31:0] capture;

  for (genvar m = 0; m < STORE_MACROS; m++) begin : mem
    logic [31:0] read_data;

    txbf_sram u_sram (
      .clk       (clk),
      .p0_enable (wr_valid && wr_ant == 2'(m / 3)),
      .p0_write  (1'b1),
      .p0_addr   (wr_addr),
      .p0_wdata  (wr_data[32 * (m % 3) +: 32]),
      .p0_rdata  (),
      .p1_enable (rd_valid),
      .p1_addr   (rd_addr),
      .p1_rdata  (read_data)
    );

    always_ff @(posedge clk) begin
      capture[m] <= read_data;
    end
  end

  // Read tags
  logic       read_valid;
  logic [6:0] read_tone;
  logic [1:0] read_lane;
  logic       capture_valid;
  logic [6:0] capture_tone;
  logic [1:0] capture_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
      capture_valid <= read_valid;
      h_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_tone <= rd_addr[6:0];
      read_lane <= rd_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_tone <= read_tone;
      capture_lane <= read_lane;
    end
  end

  // Tone to the Gram unit
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      h_tone <= capture_tone;
      h_lane <= capture_lane;
      h_data <= capture;
    end
  end

endmodule
