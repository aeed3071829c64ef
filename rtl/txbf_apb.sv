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
  assign {apb_prdata, apb_pready, apb_pslverr, bridge_req, bridge_addr, bridge_wdata, bridge_write} = '0;
endmodule
