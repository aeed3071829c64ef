// Clock gates without a test enable, for the gating query
module txbf(clk, scan_en, scan_mode, enable, gated);
  input clk;
  input scan_en;
  input scan_mode;
  input enable;
  output [2:0] gated;
  wire test_enable;
  wire low;
  sky130_fd_sc_hd__or2_1 test_or (
    .A(scan_en),
    .B(scan_mode),
    .X(test_enable)
  );
  sky130_fd_sc_hd__conb_1 tie (
    .LO(low)
  );
  sky130_fd_sc_hd__sdlclkp_1 good_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated[0])
  );
  sky130_fd_sc_hd__sdlclkp_1 tied_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(low),
    .GCLK(gated[1])
  );
  sky130_fd_sc_hd__dlclkp_1 plain_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated[2])
  );
endmodule
