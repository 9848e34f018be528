`timescale 1ns/1ps

module boxcar_tb;

  localparam real PERIOD = 6.667;
  localparam int CYCLES = 200000;
  localparam int DIRECTED = 3000;
  localparam int INJECT_CYCLE = 1500;

  localparam int PERIOD_START = 2;
  localparam int PERIOD_END = 3;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  localparam logic [17:0] FULL_POSITIVE = 18'h1FFFF;
  localparam logic [17:0] FULL_NEGATIVE = 18'h20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [8:0]  flags = '0;
  logic [17:0] sample_i = '0;
  logic [17:0] sample_q = '0;
  logic [17:0] inject_mask = '0;
  logic [17:0] dut_sample_i;

  logic        pip_valid;
  logic [39:0] pip_i;
  logic [39:0] pip_q;
  logic        reference_valid;
  logic [39:0] reference_i;
  logic [39:0] reference_q;

  always #(PERIOD / 2) clk = !clk;

  assign dut_sample_i = sample_i ^ inject_mask;

  rx_boxcar dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flags     (flags),
    .sample_i  (dut_sample_i),
    .sample_q  (sample_q),
    .pip_valid (pip_valid),
    .pip_i     (pip_i),
    .pip_q     (pip_q)
  );

  rx_boxcar_2_1 reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flags     (flags),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .pip_valid (reference_valid),
    .pip_i     (reference_i),
    .pip_q     (reference_q)
  );

  // results and coverage
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int resets = 0;
  int results = 0;
  int results_scan = 0;
  int results_after_drop = 0;
  int back_to_back = 0;
  int scan_cycles = 0;
  bit dropped_since_result = 1'b0;
  logic last_valid = 1'b0;

  // stimulus state
  int segment_left = 0;
  int mode = 0;
  int period_left = 0;
  int drop_left = 0;
  int scan_left = 0;
  int data_mode = 0;
  logic mark = 1'b0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic compare_outputs();
    if (pip_valid !== reference_valid || pip_i !== reference_i || pip_q !== reference_q) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: valid %b/%b i %h/%h q %h/%h (new/release 2.1)", cycle, pip_valid,
                 reference_valid, pip_i, reference_i, pip_q, reference_q);
      end
    end
    if (rst_n && reference_valid === 1'b1) begin
      results++;
      if (scan_en) results_scan++;
      if (dropped_since_result) results_after_drop++;
      if (last_valid) back_to_back++;
      dropped_since_result = 1'b0;
    end
    last_valid = reference_valid;
    if (scan_en) scan_cycles++;
    compared++;
  endtask

  task automatic new_segment();
    segment_left = random_range(300, 5000);
    mode = random_range(0, 3);
    data_mode = random_range(0, 2);
  endtask

  task automatic next_inputs(input logic directed);
    logic enable;
    logic start;
    logic stop;

    if (!directed) begin
      if (segment_left == 0) new_segment();
      segment_left--;
    end

    // periods of random length, back to back in mode 2
    start = 1'b0;
    stop = 1'b0;
    if (period_left == 0) begin
      start = 1'b1;
      if (directed) period_left = 40;
      else if (mode == 2) period_left = random_range(0, 3);
      else period_left = random_range(1, 600);
    end else begin
      period_left--;
    end
    if (period_left == 0) stop = 1'b1;

    // enable, with drops in mode 1
    enable = 1'b1;
    if (drop_left > 0) begin
      drop_left--;
      enable = 1'b0;
    end else if (!directed && mode == 1 && $urandom % 50 == 0) begin
      drop_left = random_range(1, 200);
      enable = 1'b0;
    end
    if (!enable) dropped_since_result = 1'b1;

    mark = !mark;

    // mode 3 drives every flag at random
    if (!directed && mode == 3) begin
      flags = 9'($urandom);
      if ($urandom % 4 != 0) flags[ENABLE] = 1'b1;
    end else begin
      flags = 9'($urandom);
      flags[PERIOD_START] = start;
      flags[PERIOD_END] = stop;
      flags[DECIMATE] = mark;
      flags[ENABLE] = enable;
    end

    case (directed ? 0 : data_mode)
      0: begin
        sample_i = $urandom;
        sample_q = $urandom;
      end
      1: begin
        sample_i = ($urandom % 2) ? FULL_POSITIVE : FULL_NEGATIVE;
        sample_q = ($urandom % 2) ? FULL_POSITIVE : FULL_NEGATIVE;
      end
      default: begin
        sample_i = 18'($signed(random_range(-8, 7)));
        sample_q = 18'($signed(random_range(-8, 7)));
      end
    endcase

    // scan_en held for a stretch now and then
    if (scan_left > 0) begin
      scan_left--;
    end else begin
      scan_en = 1'b0;
      if (!directed && $urandom % 20000 == 0) begin
        scan_left = random_range(10, 400);
        scan_en = 1'b1;
      end
    end

    inject_mask = 18'd0;
  endtask

  // asynchronous resets in mid-run, off both clock edges
  initial begin
    int hold;

    // The power-up reset falls after time zero, because in two states a register behind a
    // closed gate is reset only by the edge.
    #(PERIOD / 8) rst_n = 1'b0;
    repeat (3) @(negedge clk);
    #1 rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      repeat (random_range(20000, 32000)) @(posedge clk);
      #(0.2 + 0.9 * random_range(0, 6));
      rst_n = 1'b0;
      resets++;
      hold = random_range(0, 4);
      repeat (hold) @(posedge clk);
      @(negedge clk);
      #1 rst_n = 1'b1;
    end
  end

  initial begin
    int seed;
    logic inject;
    bit injected;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    injected = 1'b0;

    while (cycle < CYCLES) begin
      @(negedge clk);
      compare_outputs();
      next_inputs(cycle < DIRECTED);

      // one flipped sample bit into the new unit only, on an accumulated sample
      if (inject && !injected && cycle >= INJECT_CYCLE && flags[ENABLE] && flags[DECIMATE]) begin
        inject_mask = 18'h00100;
        injected = 1'b1;
      end

      cycle++;
    end

    $display("%0d cycles compared, %0d resets, %0d mismatches", compared, resets, mismatches);
    $display("%0d results, %0d after an enable drop, %0d back to back, %0d in scan mode (%0d cycles)",
             results, results_after_drop, back_to_back, results_scan, scan_cycles);

    if (mismatches != 0) begin
      $display("UNIT FAIL %0d mismatches in %0d cycles", mismatches, compared);
      $fatal(1, "boxcar outputs differ from release 2.1");
    end else if (results == 0 || results_after_drop == 0 || back_to_back == 0 || results_scan == 0
                 || resets == 0) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "boxcar stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
