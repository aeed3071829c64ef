// Clock gate cell model for the unit benches

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic SCE,
  input  logic GATE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Follow the enables while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
