module chiton_top (
  input  logic         clk,
  input  logic         rst_n,

  // converters, west
  input  logic [15:0]  adc0_sample,
  input  logic [15:0]  adc1_sample,
  input  logic [15:0]  adc2_sample,
  input  logic [15:0]  adc3_sample,
  input  logic         adc_trigger,

  // result stream, east
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  // register bus, east
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // passing calibration bus, north to south
  input  logic [143:0] cal_in,
  output logic [143:0] cal_out,

  // JTAG, south
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  // test, south
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
