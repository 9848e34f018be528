`timescale 1ns/1ps

module deskew_tb;

  localparam real PERIOD = 6.667;
  localparam int HELD_CYCLES = 400;
  localparam int SWEEP_CYCLES = 4000;
  localparam int EVERY_CYCLES = 30000;
  localparam int RANDOM_CYCLES = 60000;
  localparam int INJECT_CYCLE = 50000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  cfg_deskew = 4'd0;
  logic [3:0]  dut_deskew;
  logic [15:0] sample_in = 16'd0;
  logic [15:0] sample_out;
  logic [15:0] reference_out;

  bit          inject;
  int          cycle;
  int          comparisons;
  int          mismatches;
  int          resets;
  int          unknown_samples;
  int          unknown_outputs;
  bit          reference_known;

  // reads that reach a sample taken before the last reset was asserted
  int          early_reads;

  // bench copy of the deskew register and of the edges since reset release
  logic [3:0]  held_deskew;
  int          edges_since_release;
  int          edges_since_assert;
  logic [3:0]  used_deskew;
  bit          fresh;

  always #(PERIOD / 2) clk = !clk;

  assign dut_deskew = (inject && cycle == INJECT_CYCLE) ? cfg_deskew ^ 4'd5 : cfg_deskew;

  rx_deskew dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_deskew (dut_deskew),
    .sample_in  (sample_in),
    .sample_out (sample_out)
  );

  rx_deskew_2_0 reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_deskew (cfg_deskew),
    .sample_in  (sample_in),
    .sample_out (reference_out)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_deskew <= 4'd0;
      edges_since_release <= 0;
    end else begin
      held_deskew <= cfg_deskew;
      if (edges_since_release < 16) edges_since_release <= edges_since_release + 1;
    end
  end

  always @(negedge rst_n) edges_since_assert = 0;

  always @(posedge clk) begin
    if (edges_since_assert < 16) edges_since_assert <= edges_since_assert + 1;
  end

  always @(posedge clk) begin
    fresh <= !rst_n || int'(held_deskew) <= edges_since_assert;
    used_deskew <= rst_n ? held_deskew : 4'd0;
  end

  // compare each edge's output before the next inputs
  task automatic compare();
    if (!reference_known && !$isunknown(reference_out)) reference_known = 1'b1;
    if (!reference_known) return;
    if ($isunknown(reference_out)) unknown_outputs++;
    if (!fresh) early_reads++;
    comparisons++;
    if (sample_out !== reference_out) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("cycle %0d: sample_out %h, release 2.0 %h (deskew %0d, edges since release %0d)",
                 cycle, sample_out, reference_out, used_deskew, edges_since_release);
      end
    end
  endtask

  task automatic drive_sample();
    logic [15:0] value;
    logic [15:0] unknown;

    value = 16'($urandom);
    if ($urandom_range(49) == 0) begin
      unknown = 16'($urandom);
      for (int b = 0; b < 16; b++) begin
        if (unknown[b]) value[b] = 1'bx;
      end
      unknown_samples++;
    end
    sample_in = value;
  endtask

  task automatic step(logic [3:0] deskew);
    @(negedge clk);
    compare();
    cycle++;
    cfg_deskew = deskew;
    drive_sample();
  endtask

  // asynchronous pulse away from both edges, lasting the given number of rising edges
  task automatic pulse_reset(int edges);
    @(negedge clk);
    compare();
    cycle++;
    #(PERIOD / 8);
    rst_n = 1'b0;
    resets++;
    if (edges == 0) begin
      #(PERIOD / 8);
      rst_n = 1'b1;
      return;
    end
    repeat (edges) begin
      @(negedge clk);
      compare();
      cycle++;
      drive_sample();
    end
    #(PERIOD / 8);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [3:0] deskew;
    int         hold;

    inject = $test$plusargs("inject");

    // power-up reset with clk running
    drive_sample();
    repeat (4) @(negedge clk);
    #(PERIOD / 8);
    rst_n = 1'b1;
    resets++;

    // each deskew held
    for (int d = 0; d < 16; d++) begin
      repeat (HELD_CYCLES) step(4'(d));
    end
    for (int d = 15; d >= 0; d--) begin
      repeat (HELD_CYCLES / 4) step(4'(d));
    end

    // deskew changing every cycle
    for (int k = 0; k < SWEEP_CYCLES; k++) step(4'(k));
    for (int k = 0; k < SWEEP_CYCLES; k++) step(4'(15 - k));
    for (int k = 0; k < SWEEP_CYCLES; k++) step((k % 2 == 0) ? 4'd0 : 4'd15);
    for (int k = 0; k < EVERY_CYCLES; k++) step(4'($urandom));

    // resets of every length shorter than the line under the deepest deskews
    for (int d = 9; d < 16; d++) begin
      for (int length = 1; length <= 16; length++) begin
        repeat (40) step(4'(d));
        pulse_reset(length);
        repeat (40) step(4'(d));
      end
    end

    // random holds with resets mid-run
    deskew = 4'd0;
    while (cycle < INJECT_CYCLE + RANDOM_CYCLES) begin
      if ($urandom_range(199) == 0) begin
        pulse_reset($urandom_range(20));
        continue;
      end
      if ($urandom_range(9) == 0) deskew = 4'($urandom);
      hold = $urandom_range(40, 1);
      repeat (hold) step(deskew);
    end

    // resets without an edge and of one edge
    pulse_reset(0);
    repeat (100) step(4'($urandom));
    pulse_reset(1);
    repeat (100) step(4'($urandom));

    @(negedge clk);
    compare();
    $display("cycles %0d, comparisons %0d, mismatches %0d, resets %0d", cycle, comparisons, mismatches, resets);
    $display("samples with unknown bits %0d, compared outputs with unknown bits %0d", unknown_samples, unknown_outputs);
    $display("compared reads of a sample taken before the last reset %0d", early_reads);
    if (mismatches == 0 && comparisons >= 100000) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL %0d mismatches in %0d comparisons", mismatches, comparisons);
      $fatal(1);
    end
  end

endmodule
