`timescale 1ns/1ps

module mbist_rx_tb;

  localparam real HALF = 3.75;
  localparam int LIMIT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;
  wire  mbist_busy;
  wire  mbist_done;
  wire  mbist_fail;

  chiton_rx dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .adc_sample('0), .cfg_enable(1'b0), .cfg_nco_reload(1'b0), .cfg_deskew('0), .cfg_nco_freq('0),
    .cfg_nco_phase('0), .tg_gate(1'b0), .tg_half(1'b0), .tg_period_end(1'b0), .tg_period_start(1'b0),
    .tg_run_first(1'b0), .tg_run_last(1'b0), .tg_window_start(1'b0), .prof_rd_valid(1'b0),
    .prof_rd_bin('0), .prof_rd_ready(), .prof_data_valid(), .prof_data(), .prof_done(),
    .prof_done_half(), .pip_valid(), .pip_i(), .pip_q(),
    .mbist_start(mbist_start), .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  always #HALF clk = ~clk;

  initial begin
    int cycles;

    // core reset first; the partition takes it as a timed input, so it changes on the falling edge
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    mbist_start = 1'b1;

    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    $display("mbist_busy %b mbist_done %b mbist_fail %b after %0d cycles", mbist_busy, mbist_done, mbist_fail,
             cycles);
    if (mbist_done !== 1'b1) begin
      $display("MBIST FAIL: no mbist_done within %0d cycles", LIMIT);
      $error("memory test did not end");
    end else if (mbist_fail !== 1'b0) begin
      $display("MBIST FAIL: mbist_fail is %b", mbist_fail);
      $error("memory test found a fault");
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
