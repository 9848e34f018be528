`timescale 1ns/1ps

module accum_tb;

  localparam real PERIOD = 6.667;
  localparam int CYCLES = 300000;
  localparam int DIRECTED = 4000;
  localparam int BACK_TO_BACK = 6000;
  localparam int INJECT_CYCLE = 200;

  localparam int WINDOW_START = 1;
  localparam int PERIOD_END = 3;
  localparam int RUN_FIRST = 4;
  localparam int RUN_LAST = 5;
  localparam int HALF = 6;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  localparam int CREDITS = 8;

  typedef struct packed {
    logic        prof_rd_ready;
    logic        prof_data_valid;
    logic [63:0] prof_data;
    logic        prof_done;
    logic        prof_done_half;
    logic        bist_ready_even;
    logic        bist_ready_odd;
    logic [63:0] read_data_even;
    logic [63:0] read_data_odd;
  } outputs_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  flags = '0;
  logic [17:0] sample_i = '0;
  logic [17:0] sample_q = '0;
  logic        prof_rd_valid = 1'b0;
  logic [7:0]  prof_rd_bin = '0;
  logic        clear = 1'b0;
  logic        bist_request = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_address = '0;
  logic [63:0] bist_write_data = '0;
  logic [17:0] inject_mask = '0;
  logic [17:0] dut_sample_i;
  outputs_t    reference;
  outputs_t    gated;

  always #(PERIOD / 2) clk = !clk;

  assign dut_sample_i = sample_i ^ inject_mask;

  rx_accum_2_1 reference_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .flags           (flags),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .prof_rd_valid   (prof_rd_valid),
    .prof_rd_bin     (prof_rd_bin),
    .prof_rd_ready   (reference.prof_rd_ready),
    .prof_data_valid (reference.prof_data_valid),
    .prof_data       (reference.prof_data),
    .prof_done       (reference.prof_done),
    .prof_done_half  (reference.prof_done_half),
    .clear           (clear),
    .bist_request    (bist_request),
    .bist_ready_even (reference.bist_ready_even),
    .bist_ready_odd  (reference.bist_ready_odd),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_even  (reference.read_data_even),
    .read_data_odd   (reference.read_data_odd)
  );

  rx_accum dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .flags           (flags),
    .sample_i        (dut_sample_i),
    .sample_q        (sample_q),
    .prof_rd_valid   (prof_rd_valid),
    .prof_rd_bin     (prof_rd_bin),
    .prof_rd_ready   (gated.prof_rd_ready),
    .prof_data_valid (gated.prof_data_valid),
    .prof_data       (gated.prof_data),
    .prof_done       (gated.prof_done),
    .prof_done_half  (gated.prof_done_half),
    .clear           (clear),
    .bist_request    (bist_request),
    .bist_ready_even (gated.bist_ready_even),
    .bist_ready_odd  (gated.bist_ready_odd),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_even  (gated.read_data_even),
    .read_data_odd   (gated.read_data_odd)
  );

  // results and coverage
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int resets = 0;
  int resets_seen = 0;
  int readouts = 0;
  int readouts_zero = 0;
  int readouts_data = 0;
  int readouts_odd = 0;
  int readouts_during_run = 0;
  int serves_held = 0;
  int profiles [2] = '{0, 0};
  int bist_reads = 0;
  int clears = 0;
  int gated_off = 0;
  int scan_cycles = 0;
  int test_cycles = 0;

  // run state
  logic in_run = 1'b0;
  int   periods_left = 0;
  int   period_length = 0;
  int   period_cycle = 0;
  int   window_at = 0;
  int   gap_left = 20;
  logic first_period = 1'b0;
  logic run_enable = 1'b0;
  logic run_half = 1'b0;
  logic run_drops = 1'b0;
  int   drop_left = 0;
  int   data_mode = 0;

  // readout state
  int   pending_bins [$];
  int   outstanding = 0;
  int   request_rate = 1;
  logic readout_random = 1'b0;

  // readout rule: a served bin reads the half of the last prof_done, stored below its
  // bin count and zero above, with the bin counts kept by the bench from the flags
  int   bin_counter = 0;
  int   run_count [2] = '{0, 0};
  int   run_count_last [2] = '{0, 0};
  int   finished_count [2] = '{0, 0};
  logic run_cleared [2] = '{1'b1, 1'b1};
  logic finished_known [2] = '{1'b0, 1'b0};
  logic readout_half = 1'b0;
  logic run_first_last = 1'b0;
  logic done_pending = 1'b0;
  int   requested [$];
  logic served_zero [$];
  logic served_known [$];
  logic [63:0] stored_word;
  int   rule_checked = 0;
  int   rule_stored = 0;
  int   rule_misses = 0;
  int   rule_unknown = 0;
  int   release_2_1_differs = 0;
  logic alternate_bins = 1'b0;
  logic back_to_back = 1'b0;
  logic alternate_next = 1'b0;

  // memory test state
  int   bist_state = 0;
  int   bist_left = 0;
  int   bist_wait = 0;

  int   scan_left = 0;
  int   test_left = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // profile data is checked by the readout rule, every other output against release 2.1
  task automatic compare_outputs();
    outputs_t gated_masked;
    outputs_t reference_masked;

    gated_masked = gated;
    reference_masked = reference;
    gated_masked.prof_data = '0;
    reference_masked.prof_data = '0;
    if (gated_masked !== reference_masked) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: new %h", cycle, gated);
        $display("                  release 2.1 %h", reference);
      end
    end
    if (gated.prof_data_valid === 1'b1 && gated.prof_data !== reference.prof_data) release_2_1_differs++;
    check_readout_rule();
    if (rst_n) begin
      if (reference.prof_data_valid === 1'b1) begin
        readouts++;
        if (reference_unit.readout_zero[2]) readouts_zero++;
        else if (reference.prof_data != 64'd0 && !$isunknown(reference.prof_data)) readouts_data++;
        if (reference_unit.readout_odd[2]) readouts_odd++;
        if (in_run && run_enable) readouts_during_run++;
      end
      if (reference_unit.head_valid === 1'b1 && reference_unit.serve === 1'b0) serves_held++;
      if (reference.prof_done === 1'b1) profiles[reference.prof_done_half]++;
      if (reference_unit.clock_enable === 1'b0) gated_off++;
      if (scan_en) scan_cycles++;
      if (test_mode) test_cycles++;
    end
    compared++;
  endtask

  // The rule is applied in the order of the edge that the outputs come from: prof_done,
  // the data of an earlier service, the service, then the inputs that the edge took.
  // The stored word is the memory word that the readout register loads, so the rule
  // decides only between it and zero.
  task automatic check_readout_rule();
    logic zero;
    logic [63:0] expected;

    if (!rst_n) begin
      requested.delete();
      served_zero.delete();
      served_known.delete();
      readout_half = 1'b0;
      run_first_last = 1'b0;
      done_pending = 1'b0;
      bin_counter = 0;
      run_count = '{0, 0};
      run_count_last = '{0, 0};
      finished_count = '{0, 0};
      run_cleared = '{1'b1, 1'b1};
      finished_known = '{1'b0, 1'b0};
      return;
    end

    if (gated.prof_done === 1'b1) begin
      done_pending = 1'b0;
      readout_half = gated.prof_done_half;
      finished_count[readout_half] = run_count_last[readout_half];
      finished_known[readout_half] = !run_cleared[readout_half];
    end

    if (gated.prof_data_valid === 1'b1) begin
      if (served_zero.size() == 0) begin
        rule_misses++;
        $display("cycle %0d: profile data with no bin served", cycle);
      end else begin
        zero = served_zero.pop_front();
        expected = zero ? 64'd0 : stored_word;
        if (!served_known.pop_front()) begin
          rule_unknown++;
        end else begin
          rule_checked++;
          if (!zero) rule_stored++;
          if (gated.prof_data !== expected) begin
            rule_misses++;
            if (rule_misses <= 10) begin
              $display("cycle %0d: profile data %h, the rule gives %h (bin count %0d/%0d, half %0d, counts %0d %0d)", cycle, gated.prof_data, expected, finished_count[0], finished_count[1], readout_half, dut.bin_count[0], dut.bin_count[1]);
            end
          end
        end
      end
    end

    if (gated.prof_rd_ready === 1'b1) begin
      if (requested.size() == 0) begin
        rule_misses++;
        $display("cycle %0d: a bin served with none requested", cycle);
      end else begin
        served_zero.push_back(requested[0] >= finished_count[readout_half]);
        served_known.push_back(finished_known[readout_half]);
        void'(requested.pop_front());
      end
    end

    if (dut.readout_valid[2] === 1'b1) begin
      stored_word = dut.readout_odd[2] ? gated.read_data_odd : gated.read_data_even;
    end

    count_bins();
    if (dut.request_valid === 1'b1) requested.push_back(int'(dut.request_bin));
  endtask

  // bin counts from the flags that the last edge took; a clear or a memory test write
  // leaves both halves unknown until a run on each has finished
  task automatic count_bins();
    logic sample_valid;
    int   bin;

    if (clear || bist_write) begin
      run_cleared = '{1'b1, 1'b1};
      finished_known = '{1'b0, 1'b0};
    end
    if (clear) run_count = '{0, 0};
    sample_valid = flags[DECIMATE] && flags[ENABLE];
    bin = flags[WINDOW_START] ? 0 : bin_counter;
    if (flags[RUN_FIRST] && !run_first_last) run_cleared[flags[HALF]] = clear || bist_write;
    run_first_last = flags[RUN_FIRST];
    if (sample_valid) bin_counter = (bin == 256) ? 256 : bin + 1;
    if (sample_valid && bin < 256 && flags[RUN_FIRST]) begin
      run_count[flags[HALF]] = bin + 1;

      // a run that writes the half being read, with no prof_done on its way to switch
      // readout first (the run before gave none), changes what the half reads
      if (flags[HALF] == readout_half && !done_pending) finished_known[readout_half] = 1'b0;
    end
    if (flags[ENABLE] && flags[PERIOD_END] && flags[RUN_LAST]) begin
      run_count_last[flags[HALF]] = run_count[flags[HALF]];
      done_pending = 1'b1;
    end
  endtask

  // requests and their credits, returned by prof_rd_ready
  task automatic next_request(input logic directed);
    if (reference.prof_rd_ready === 1'b1 && outstanding > 0) outstanding--;
    if (reference.prof_done === 1'b1) begin
      pending_bins.delete();
      for (int b = 0; b < 256; b++) begin
        pending_bins.push_back(readout_random ? random_range(0, 255) : b);
      end
      request_rate = directed ? 1 : random_range(1, 4);
      readout_random = !directed && ($urandom % 4 == 0);
    end
    if (!directed && pending_bins.size() == 0 && $urandom % 3000 == 0) begin
      repeat (random_range(1, 12)) pending_bins.push_back(random_range(0, 255));
    end

    prof_rd_valid = 1'b0;
    if (alternate_bins) begin
      if (outstanding < CREDITS) begin
        prof_rd_valid = 1'b1;
        prof_rd_bin = alternate_next ? 8'd3 : 8'd2;
        alternate_next = !alternate_next;
        outstanding++;
      end else begin
        prof_rd_bin = 8'($urandom);
      end
    end else if (pending_bins.size() != 0 && outstanding < CREDITS && $urandom % request_rate == 0) begin
      prof_rd_valid = 1'b1;
      prof_rd_bin = 8'(pending_bins.pop_front());
      outstanding++;
    end else begin
      prof_rd_bin = 8'($urandom);
    end
  endtask

  // runs of periods, with decimation marks on one parity as the halfband gives them
  task automatic next_flags(input logic directed);
    logic enable;
    logic window_start;
    logic period_end;
    logic decimate;

    if (!in_run) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (bist_state == 0) begin
        in_run = 1'b1;
        periods_left = directed ? 2 : (($urandom % 5 == 0) ? random_range(3, 6) : random_range(1, 2));
        run_enable = directed || ($urandom % 8 != 0);
        run_drops = !directed && ($urandom % 6 == 0);
        run_half = !run_half;
        first_period = 1'b1;
        period_cycle = 0;
        period_length = directed ? 600 : random_range(8, 700);
        window_at = directed ? 4 : random_range(0, period_length / 3);
        data_mode = directed ? 0 : random_range(0, 2);

        // runs of seven 212-cycle periods back to back, the window open throughout and
        // starting on a decimated sample
        if (back_to_back) begin
          periods_left = 7;
          period_length = 212;
          window_at = cycle[0] ? 0 : 1;
        end
      end
    end

    window_start = 1'b0;
    period_end = 1'b0;
    enable = 1'b0;
    if (in_run) begin
      window_start = (period_cycle == window_at);
      period_end = (period_cycle == period_length - 1);
      enable = run_enable;
      if (drop_left > 0) begin
        drop_left--;
        enable = 1'b0;
      end else if (run_drops && $urandom % 100 == 0) begin
        drop_left = random_range(1, 40);
      end
    end
    decimate = cycle[0];

    flags = 9'($urandom);
    flags[WINDOW_START] = window_start;
    flags[PERIOD_END] = period_end;
    flags[RUN_FIRST] = in_run && first_period;
    flags[RUN_LAST] = in_run && periods_left == 1;
    flags[HALF] = in_run ? run_half : flags[HALF];
    flags[DECIMATE] = decimate;
    flags[ENABLE] = enable;

    case (data_mode)
      0: begin
        sample_i = $urandom;
        sample_q = $urandom;
      end
      1: begin
        sample_i = ($urandom % 2) ? 18'h1FFFF : 18'h20000;
        sample_q = ($urandom % 2) ? 18'h1FFFF : 18'h20000;
      end
      default: begin
        sample_i = 18'($signed(random_range(-4, 3)));
        sample_q = 18'($signed(random_range(-4, 3)));
      end
    endcase

    // next period or the end of the run
    if (in_run) begin
      if (period_end) begin
        periods_left--;
        first_period = 1'b0;
        period_cycle = 0;
        if (periods_left == 0) begin
          in_run = 1'b0;
          gap_left = directed ? 600 : (($urandom % 3 == 0) ? random_range(0, 20) : random_range(100, 3000));
          if (back_to_back) gap_left = 0;
        end
      end else begin
        period_cycle++;
      end
    end
  endtask

  // memory test between runs
  task automatic next_bist(input logic directed);
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_address = 8'($urandom);
    bist_write_data = {$urandom, $urandom};
    case (bist_state)
      0: begin
        if (!directed && !in_run && pending_bins.size() == 0 && outstanding == 0
            && $urandom % 20000 == 0) begin
          bist_request = 1'b1;
          bist_state = 1;
          bist_wait = 0;
        end
      end
      1: begin
        bist_wait++;
        if (reference.bist_ready_even === 1'b1 && reference.bist_ready_odd === 1'b1) begin
          bist_state = 2;
          bist_left = random_range(20, 400);
        end else if (bist_wait > 20) begin
          bist_request = 1'b0;
          bist_state = 3;
        end
      end
      2: begin
        case ($urandom % 4)
          0: bist_write = 1'b1;
          1, 2: bist_read = 1'b1;
          default: ;
        endcase
        if (bist_read) bist_reads++;
        bist_left--;
        if (bist_left == 0) begin
          bist_request = 1'b0;
          bist_state = 3;
        end
      end
      default: begin
        if (reference.bist_ready_even !== 1'b1 && reference.bist_ready_odd !== 1'b1) begin
          bist_state = 0;
          gap_left = random_range(4, 40);
        end
      end
    endcase
  endtask

  task automatic next_inputs(input logic directed);
    next_request(directed);
    next_flags(directed);
    next_bist(directed);

    clear = 1'b0;
    if (!directed && $urandom % 8000 == 0) begin
      clear = 1'b1;
      clears++;
    end

    // scan_en and test_mode held for a stretch now and then
    if (scan_left > 0) begin
      scan_left--;
    end else begin
      scan_en = 1'b0;
      if (!directed && $urandom % 30000 == 0) begin
        scan_left = random_range(10, 500);
        scan_en = 1'b1;
      end
    end
    if (test_left > 0) begin
      test_left--;
    end else begin
      test_mode = 1'b0;
      if (!directed && $urandom % 30000 == 0) begin
        test_left = random_range(10, 500);
        test_mode = 1'b1;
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
      repeat (random_range(30000, 45000)) @(posedge clk);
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
    logic directed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    injected = 1'b0;

    while (cycle < CYCLES) begin
      @(negedge clk);
      compare_outputs();

      // a reset empties the request queue and ends a memory test
      if (resets != resets_seen) begin
        resets_seen = resets;
        pending_bins.delete();
        outstanding = 0;
        bist_request = 1'b0;
        bist_state = 0;
      end

      directed = cycle < DIRECTED + BACK_TO_BACK;
      back_to_back = directed && cycle >= DIRECTED;
      alternate_bins = back_to_back;
      next_inputs(directed);

      // one flipped sample bit into the new unit only, on a sample in the window
      if (inject && !injected && cycle >= INJECT_CYCLE && flags[ENABLE] && flags[DECIMATE]) begin
        inject_mask = 18'h00400;
        injected = 1'b1;
      end

      cycle++;
    end

    $display("%0d cycles compared, %0d resets, %0d mismatches", compared, resets, mismatches);
    $display("%0d readouts (%0d zero, %0d of stored sums, %0d odd, %0d during a run)", readouts,
             readouts_zero, readouts_data, readouts_odd, readouts_during_run);
    $display("%0d serves held by the accumulator", serves_held);
    $display("readout rule: %0d readouts checked (%0d of stored sums), %0d misses, %0d not checked after a reset, clear or memory test",
             rule_checked, rule_stored, rule_misses, rule_unknown);
    $display("%0d readouts where release 2.1 gives other data", release_2_1_differs);
    $display("profiles %0d/%0d on halves 0/1, %0d memory test reads, %0d clears", profiles[0], profiles[1],
             bist_reads, clears);
    $display("%0d cycles with the clock gated off, %0d in scan mode, %0d in test mode", gated_off,
             scan_cycles, test_cycles);

    if (mismatches != 0 || rule_misses != 0) begin
      $display("UNIT FAIL %0d mismatches in %0d cycles, %0d readout rule misses", mismatches, compared, rule_misses);
      $fatal(1, "accumulator outputs differ from release 2.1 or the readout rule");
    end else if (readouts == 0 || readouts_zero == 0 || readouts_data == 0 || readouts_odd == 0
                 || readouts_during_run == 0 || serves_held == 0 || profiles[0] == 0 || profiles[1] == 0
                 || bist_reads == 0 || clears == 0 || gated_off == 0 || scan_cycles == 0
                 || test_cycles == 0 || resets == 0 || rule_checked < 10000 || rule_stored == 0) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "accumulator stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
