`timescale 1ns/1ps

module timing_tb;

  localparam real PERIOD = 6.667;
  localparam int CYCLES = 300000;
  localparam int DIRECTED = 2000;
  localparam int INJECT_CYCLE = 1000;

  typedef struct packed {
    logic             run;
    logic             trigger_external;
    logic [19:0]      window_delay;
    logic [20:0]      window_start_mark;
    logic [20:0]      window_stop_mark;
    logic [20:0]      end_mark;
    logic [20:0]      turn_mark;
    logic [14:0]      repeats;
    logic [3:0]       rx_enable;
    logic [3:0]       rx_reload;
    logic [3:0][3:0]  rx_deskew;
    logic [3:0][31:0] rx_nco_freq;
    logic [3:0][15:0] rx_nco_phase;
  } settings_t;

  typedef struct packed {
    logic [3:0]       tg_gate;
    logic [3:0]       tg_window_start;
    logic [3:0]       tg_period_start;
    logic [3:0]       tg_period_end;
    logic [3:0]       tg_run_first;
    logic [3:0]       tg_run_last;
    logic [3:0]       tg_half;
    logic [3:0]       cfg_enable;
    logic [3:0][3:0]  cfg_deskew;
    logic [3:0][31:0] cfg_nco_freq;
    logic [3:0][15:0] cfg_nco_phase;
    logic [3:0]       cfg_nco_reload;
    logic             running;
    logic             stopped;
    logic             half;
    logic [31:0]      run_count;
    logic [15:0]      trigger_ignored;
  } outputs_t;

  logic      clk = 1'b0;
  logic      rst_n = 1'b1;
  logic      scan_en = 1'b0;
  logic      adc_trigger = 1'b0;
  settings_t settings = '0;
  settings_t gated_settings;
  logic [31:0] inject_mask = '0;
  outputs_t  reference;
  outputs_t  gated;

  always #(PERIOD / 2) clk = !clk;

  always_comb begin
    gated_settings = settings;
    gated_settings.rx_nco_freq[0] = settings.rx_nco_freq[0] ^ inject_mask;
  end

  top_timing_2_1 reference_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .adc_trigger       (adc_trigger),
    .run               (settings.run),
    .trigger_external  (settings.trigger_external),
    .window_delay      (settings.window_delay),
    .window_start_mark (settings.window_start_mark),
    .window_stop_mark  (settings.window_stop_mark),
    .end_mark          (settings.end_mark),
    .turn_mark         (settings.turn_mark),
    .repeats           (settings.repeats),
    .rx_enable         (settings.rx_enable),
    .rx_reload         (settings.rx_reload),
    .rx_deskew         (settings.rx_deskew),
    .rx_nco_freq       (settings.rx_nco_freq),
    .rx_nco_phase      (settings.rx_nco_phase),
    .tg_gate           (reference.tg_gate),
    .tg_window_start   (reference.tg_window_start),
    .tg_period_start   (reference.tg_period_start),
    .tg_period_end     (reference.tg_period_end),
    .tg_run_first      (reference.tg_run_first),
    .tg_run_last       (reference.tg_run_last),
    .tg_half           (reference.tg_half),
    .cfg_enable        (reference.cfg_enable),
    .cfg_deskew        (reference.cfg_deskew),
    .cfg_nco_freq      (reference.cfg_nco_freq),
    .cfg_nco_phase     (reference.cfg_nco_phase),
    .cfg_nco_reload    (reference.cfg_nco_reload),
    .running           (reference.running),
    .stopped           (reference.stopped),
    .half              (reference.half),
    .run_count         (reference.run_count),
    .trigger_ignored   (reference.trigger_ignored)
  );

  top_timing dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .adc_trigger       (adc_trigger),
    .run               (gated_settings.run),
    .trigger_external  (gated_settings.trigger_external),
    .window_delay      (gated_settings.window_delay),
    .window_start_mark (gated_settings.window_start_mark),
    .window_stop_mark  (gated_settings.window_stop_mark),
    .end_mark          (gated_settings.end_mark),
    .turn_mark         (gated_settings.turn_mark),
    .repeats           (gated_settings.repeats),
    .rx_enable         (gated_settings.rx_enable),
    .rx_reload         (gated_settings.rx_reload),
    .rx_deskew         (gated_settings.rx_deskew),
    .rx_nco_freq       (gated_settings.rx_nco_freq),
    .rx_nco_phase      (gated_settings.rx_nco_phase),
    .tg_gate           (gated.tg_gate),
    .tg_window_start   (gated.tg_window_start),
    .tg_period_start   (gated.tg_period_start),
    .tg_period_end     (gated.tg_period_end),
    .tg_run_first      (gated.tg_run_first),
    .tg_run_last       (gated.tg_run_last),
    .tg_half           (gated.tg_half),
    .cfg_enable        (gated.cfg_enable),
    .cfg_deskew        (gated.cfg_deskew),
    .cfg_nco_freq      (gated.cfg_nco_freq),
    .cfg_nco_phase     (gated.cfg_nco_phase),
    .cfg_nco_reload    (gated.cfg_nco_reload),
    .running           (gated.running),
    .stopped           (gated.stopped),
    .half              (gated.half),
    .run_count         (gated.run_count),
    .trigger_ignored   (gated.trigger_ignored)
  );

  // results and coverage
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int resets = 0;
  int launches_idle = 0;
  int launches_turn = 0;
  int loadings = 0;
  int starts_external = 0;
  int ignored = 0;
  int runs_done = 0;
  int settings_held = 0;
  int shadows_held = 0;

  // stimulus state
  int program_left = 0;
  int trigger_rate = 20;
  int trigger_left = 0;
  int change_rate = 50;
  int stop_left = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic compare_outputs();
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: new %h", cycle, gated);
        $display("                  release 2.1 %h", reference);
      end
    end
    if (rst_n) begin
      if (reference_unit.launch === 1'b1) begin
        if (reference_unit.busy) launches_turn++;
        else launches_idle++;
      end
      if (reference_unit.loading === 1'b1) loadings++;
      if (reference_unit.start === 1'b1 && reference_unit.external) starts_external++;
      if (reference_unit.run_done === 1'b1) runs_done++;
      if (reference_unit.external && reference_unit.busy && reference_unit.trigger_rise) ignored++;
      if (!reference_unit.launch && settings.rx_nco_freq != reference.cfg_nco_freq) settings_held++;
      if (!reference_unit.loading && settings.end_mark != reference_unit.end_before) shadows_held++;
    end
    compared++;
  endtask

  // run program from a period, window delay and width, marked as the register file does
  task automatic new_program(input logic directed);
    int period;
    int delay;
    int width;

    case (directed ? 0 : random_range(0, 9))
      0, 1, 2, 3: period = random_range(6, 60);
      4, 5: period = random_range(2, 6);
      6: period = random_range(60, 400);
      default: period = random_range(3, 30);
    endcase
    delay = random_range(0, period);
    width = random_range(0, period);
    settings.window_delay = 20'(delay);
    settings.window_start_mark = 21'(delay) - 21'd1;
    settings.window_stop_mark = 21'(delay + width) - 21'd1;
    settings.end_mark = 21'(period) - 21'd2;
    settings.turn_mark = 21'(period) - 21'd3;

    // marks apart from the register file's rules
    if (!directed && $urandom % 8 == 0) begin
      settings.window_start_mark = 21'(random_range(0, 40));
      settings.window_stop_mark = 21'(random_range(0, 40));
      settings.end_mark = 21'(random_range(0, 40));
      settings.turn_mark = 21'(random_range(0, 40));
      if ($urandom % 4 == 0) settings.window_delay = 20'($urandom);
    end

    settings.repeats = directed ? 15'd3 : 15'(($urandom % 6 == 0) ? random_range(6, 20) : random_range(1, 5));
    settings.trigger_external = directed ? 1'b0 : ($urandom % 3 == 0);
    program_left = directed ? DIRECTED : random_range(500, 6000);
    trigger_rate = random_range(2, 200);
    change_rate = random_range(5, 400);
  endtask

  task automatic new_receivers();
    settings.rx_enable = 4'($urandom);
    settings.rx_reload = 4'($urandom);
    settings.rx_deskew = 16'($urandom);
    for (int r = 0; r < 4; r++) begin
      settings.rx_nco_freq[r] = $urandom;
      settings.rx_nco_phase[r] = 16'($urandom);
    end
  endtask

  task automatic next_inputs(input logic directed);
    if (program_left == 0) new_program(directed);
    program_left--;

    // register writes at any time, also in the middle of a run
    if ($urandom % change_rate == 0) new_receivers();
    if (!directed && $urandom % (change_rate * 4) == 0) begin
      new_program(1'b0);
    end

    // RUN cleared now and then
    if (stop_left > 0) begin
      stop_left--;
      settings.run = 1'b0;
    end else begin
      settings.run = 1'b1;
      if (!directed && $urandom % 3000 == 0) begin
        stop_left = random_range(1, 300);
        settings.run = 1'b0;
      end
    end

    // trigger pulses of a few cycles
    if (trigger_left > 0) begin
      trigger_left--;
    end else begin
      adc_trigger = 1'b0;
      if ($urandom % trigger_rate == 0) begin
        adc_trigger = 1'b1;
        trigger_left = random_range(0, 4);
      end
    end

    inject_mask = 32'd0;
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

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    injected = 1'b0;
    new_receivers();

    while (cycle < CYCLES) begin
      @(negedge clk);
      compare_outputs();
      next_inputs(cycle < DIRECTED);

      // one flipped frequency bit into the new unit only, at a launch
      if (inject && !injected && cycle >= INJECT_CYCLE && reference_unit.launch === 1'b1) begin
        inject_mask = 32'h0000_0001;
        injected = 1'b1;
      end

      cycle++;
    end

    $display("%0d cycles compared, %0d resets, %0d mismatches", compared, resets, mismatches);
    $display("launches %0d from idle %0d at a run's turn, %0d loadings, %0d runs done", launches_idle,
             launches_turn, loadings, runs_done);
    $display("%0d starts on a trigger, %0d triggers ignored", starts_external, ignored);
    $display("cycles with settings held against a new value %0d, shadows held %0d", settings_held,
             shadows_held);

    if (mismatches != 0) begin
      $display("UNIT FAIL %0d mismatches in %0d cycles", mismatches, compared);
      $fatal(1, "timing outputs differ from release 2.1");
    end else if (launches_idle == 0 || launches_turn == 0 || loadings == 0 || runs_done == 0
                 || starts_external == 0 || ignored == 0 || settings_held == 0 || shadows_held == 0
                 || resets == 0) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "timing stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
