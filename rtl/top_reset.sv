module top_reset (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic [3:0] rx_rst_n,
  output logic core_active,
  output logic axil_reset_n,
  output logic slave_enable,
  output logic slave_open
);

  logic core_pin_axil;
  logic core_pin_clk;
  logic core_hold;
  logic axil_pin_axil;

  // core reset request seen on axil_clk; the slave stops first
  cell_sync u_core_request (
    .clk   (axil_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_pin_axil)
  );

  // core reset release on clk
  cell_sync u_core_release (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_pin_clk)
  );

  // The core reset is asserted one clk edge after the slave has stopped and released
  // by the clk synchroniser, which always falls earlier and rises earlier than the
  // axil_clk one, so the register holds it low only while both see the pin low.
  always_ff @(posedge clk) begin
    core_hold <= core_pin_clk | core_pin_axil;
  end

  // One more stage for each partition's core reset, placed beside that partition's rst_n
  // pin, since the wire from the reset block to the farthest partition does not fit one
  // 6.667 ns period. Every partition takes its reset in the same cycle, one clk edge after
  // the top's own logic.
  logic [3:0] rx_hold;

  always_ff @(posedge clk) begin
    rx_hold <= {4{core_hold}};
  end

  // register bus reset, applied synchronously by its users
  cell_sync u_axil_request (
    .clk   (axil_clk),
    .rst_n (1'b1),
    .d     (axil_rst_n),
    .q     (axil_pin_axil)
  );

  // synchronisers bypassed in test_mode
  assign core_rst_n = test_mode ? rst_n : core_hold;
  // the bypass follows the partitions' stage, so that a scan flop there never resets a
  // partition during a shift
  assign rx_rst_n = test_mode ? {4{rst_n}} : rx_hold;
  assign axil_reset_n = test_mode ? axil_rst_n : axil_pin_axil;

  // core out of reset as seen by the slave: off from the axil_clk sample of the pin
  // until the core reset has been released
  assign core_active = test_mode ? rst_n : (core_hold & (core_pin_axil | core_pin_clk));
  assign slave_enable = axil_reset_n & core_active;

  // the ready ports are gated by axil_clk flops alone
  assign slave_open = axil_reset_n & (test_mode ? rst_n : core_pin_axil);

endmodule
