`timescale 1ns/1ps

module mbist_top_tb;

  localparam real CLK_HALF = 3.75;
  localparam real TCK_HALF = 25.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int POLLS = 400;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;
  int   errors = 0;

  chiton_top dut (
    .clk(clk), .rst_n(rst_n), .adc0_sample('0), .adc1_sample('0), .adc2_sample('0), .adc3_sample('0),
    .adc_trigger(1'b0), .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tuser(),
    .m_axis_tready(1'b1), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n), .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_wdata('0), .s_axil_wstrb('0), .s_axil_wvalid(1'b0),
    .s_axil_wready(), .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b1), .s_axil_araddr('0),
    .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_rdata(), .s_axil_rresp(), .s_axil_rvalid(),
    .s_axil_rready(1'b1), .cal_in('0), .cal_out(), .jtag_tck(jtag_tck), .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo), .jtag_trst_n(jtag_trst_n), .test_mode(1'b0),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // axil_clk rises with every second rise of clk
  initial forever begin
    #CLK_HALF clk = 1'b1;
    axil_clk = ~axil_clk;
    #CLK_HALF clk = 1'b0;
  end

  initial begin
    #13.3;
    forever #TCK_HALF jtag_tck = ~jtag_tck;
  end

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], tdo);
      data_out[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0001) begin
      errors++;
      $display("MBIST FAIL: Capture-IR shifted out %b, expected 0001", captured[3:0]);
    end
  endtask

  initial begin
    logic tdo;
    logic [31:0] data;
    logic [7:0] status;
    int polls;

    // core reset first, then the bus and TAP resets
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;

    // Test-Logic-Reset by tms, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    tap_ir(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'd1, data);
    if (data[0] !== 1'b0) begin
      errors++;
      $display("MBIST FAIL: MBIST_CTRL read %b before the request", data[0]);
    end

    tap_ir(IR_MBIST_STATUS);
    status = 'x;
    for (polls = 1; polls <= POLLS; polls++) begin
      tap_scan(1'b0, 8, 32'd0, data);
      status = data[7:0];
      if (status[1] === 1'b1) break;
      repeat (100) @(negedge jtag_tck);
    end

    $display("MBIST_STATUS 0x%02h (busy %b done %b passed %b faults %b) after %0d polls, %0t", status, status[0],
             status[1], status[2], status[7:3], polls, $realtime);
    for (int engine = 0; engine < 5; engine++)
      if (status[3 + engine] !== 1'b0)
        $display("fault in engine %0d (%s)", engine, engine < 4 ? $sformatf("u_rx%0d", engine) : "readout buffers");
    if (status[1] !== 1'b1) begin
      errors++;
      $display("MBIST FAIL: no done within %0d polls", POLLS);
    end else if (status[2] !== 1'b1 || status[7:3] !== 5'd0 || status[0] !== 1'b0) begin
      errors++;
      $display("MBIST FAIL: the test did not pass");
    end
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $error("memory test failed");
    end
    $finish;
  end

endmodule
