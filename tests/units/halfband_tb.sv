`timescale 1ns/1ps

module halfband_tb;

  localparam int PAIRS = 2;
  localparam int TAP_COUNTS [PAIRS] = '{27, 31};
  localparam int CYCLES = 240000;
  localparam int DIRECTED = 3000;
  localparam int INJECT_CYCLE = 1500;
  localparam real PERIOD = 6.667;

  localparam int GATE = 0;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  localparam logic [17:0] FULL_POSITIVE = 18'h1FFFF;
  localparam logic [17:0] FULL_NEGATIVE = 18'h20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  flags_in = '0;
  logic [17:0] i_in = '0;
  logic [17:0] q_in = '0;
  logic [17:0] i_banked_in;
  logic [17:0] inject_mask = '0;

  logic [8:0]  flags_reference [PAIRS];
  logic [17:0] i_reference [PAIRS];
  logic [17:0] q_reference [PAIRS];
  logic [8:0]  flags_banked [PAIRS];
  logic [17:0] i_banked [PAIRS];
  logic [17:0] q_banked [PAIRS];
  logic        odd_first [PAIRS];
  logic        phase_i [PAIRS];
  logic        clock_enable [PAIRS];

  always #(PERIOD / 2) clk = !clk;

  assign i_banked_in = i_in ^ inject_mask;

  // release 2.0 and banked lines, side by side
  for (genvar n = 0; n < PAIRS; n++) begin : g_pair
    rx_halfband_2_0 #(
      .TAPS (TAP_COUNTS[n])
    ) u_reference (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flags_in  (flags_in),
      .i_in      (i_in),
      .q_in      (q_in),
      .flags_out (flags_reference[n]),
      .i_out     (i_reference[n]),
      .q_out     (q_reference[n])
    );

    rx_halfband #(
      .TAPS (TAP_COUNTS[n])
    ) u_banked (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flags_in  (flags_in),
      .i_in      (i_banked_in),
      .q_in      (q_in),
      .flags_out (flags_banked[n]),
      .i_out     (i_banked[n]),
      .q_out     (q_banked[n])
    );

    assign odd_first[n] = u_banked.odd_first;
    assign phase_i[n] = u_banked.phase_i;
    assign clock_enable[n] = u_banked.clock_enable;
  end

  // results and coverage
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int resets = 0;
  int decimated [PAIRS];
  int saturated_high [PAIRS];
  int saturated_low [PAIRS];
  int marks_by_bank [PAIRS][2];
  int windows_by_bank [PAIRS][2];
  int drops_short [PAIRS];
  int drops_long [PAIRS];
  int stopped [PAIRS];

  // stimulus state
  int segment_left = 0;
  int decimate_mode = 0;
  int data_mode = 0;
  int window_mode = 0;
  int enable_mode = 0;
  int window_left = 0;
  int drop_left = 0;
  int enable_low = 0;
  int burst_taps = 27;
  int burst_position = 0;
  logic burst_negative = 1'b0;
  logic window = 1'b0;
  logic mark = 1'b0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // sign of the tap that a burst sample meets at its decimation cycle
  function automatic logic [17:0] burst_sample(input int taps, input int position, input logic negative);
    int offset;
    int side;
    logic positive;
    offset = (taps - 1) / 2 - position;
    if (offset < 0) offset = -offset;
    side = (offset + 1) / 2;
    positive = (offset % 2 == 0) || (side % 2 == 1);
    return (positive ^ negative) ? FULL_POSITIVE : FULL_NEGATIVE;
  endfunction

  task automatic compare_outputs();
    for (int n = 0; n < PAIRS; n++) begin
      if (flags_banked[n] !== flags_reference[n] || i_banked[n] !== i_reference[n]
          || q_banked[n] !== q_reference[n]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("mismatch at cycle %0d, taps %0d: flags %h/%h i %h/%h q %h/%h (banked/reference)",
                   cycle, TAP_COUNTS[n], flags_banked[n], flags_reference[n], i_banked[n],
                   i_reference[n], q_banked[n], q_reference[n]);
        end
      end
      if (rst_n && flags_reference[n][DECIMATE]) begin
        decimated[n]++;
        if (i_reference[n] == FULL_POSITIVE || q_reference[n] == FULL_POSITIVE) saturated_high[n]++;
        if (i_reference[n] == FULL_NEGATIVE || q_reference[n] == FULL_NEGATIVE) saturated_low[n]++;
      end
      if (rst_n && phase_i[n] === 1'b1) marks_by_bank[n][odd_first[n]]++;
      if (rst_n && clock_enable[n] === 1'b0) stopped[n]++;
    end
    compared++;
  endtask

  // modes of one stretch of the random run
  task automatic new_segment();
    segment_left = random_range(200, 4000);
    decimate_mode = random_range(0, 4);
    data_mode = random_range(0, 3);
    window_mode = random_range(0, 3);
    enable_mode = random_range(0, 2);
    if (data_mode == 2) window_mode = 3;
  endtask

  task automatic next_inputs(input logic directed);
    logic enable;

    if (!directed) begin
      if (segment_left == 0) new_segment();
      segment_left--;
    end

    // enable, with drops across the linger time
    if (drop_left > 0) begin
      drop_left--;
      enable = 1'b0;
    end else begin
      enable = 1'b1;
      if (!directed && enable_mode == 1 && $urandom % 300 == 0) begin
        case ($urandom % 3)
          0: drop_left = random_range(1, 27);
          1: drop_left = random_range(27, 36);
          default: drop_left = random_range(37, 700);
        endcase
      end else if (!directed && enable_mode == 2 && $urandom % 20 == 0) begin
        drop_left = random_range(1, 60);
      end
      if (drop_left > 0) begin
        enable = 1'b0;
        drop_left--;
      end
    end

    // window of random length from any cycle
    if (directed || window_mode == 3) begin
      window = 1'b1;
    end else if (window_left == 0) begin
      window = !window;
      case (window_mode)
        0: window_left = random_range(1, 300);
        1: window_left = random_range(1, 8);
        default: window_left = window ? random_range(50, 2000) : random_range(1, 40);
      endcase
    end else begin
      window_left--;
    end

    // decimation marks, alternating with restarts or irregular
    if (directed) begin
      mark = !mark;
    end else begin
      case (decimate_mode)
        0: mark = ($urandom % 97 == 0) ? mark : !mark;
        1: mark = !mark;
        2: mark = $urandom % 2;
        3: mark = ($urandom % 7 == 0);
        default: mark = ($urandom % 5 != 0);
      endcase
    end

    // data, random, full scale or matched to the taps
    case (directed ? 0 : data_mode)
      0: begin
        i_in = $urandom;
        q_in = $urandom;
      end
      1: begin
        i_in = ($urandom % 2) ? FULL_POSITIVE : FULL_NEGATIVE;
        q_in = ($urandom % 2) ? FULL_POSITIVE : FULL_NEGATIVE;
      end
      2: begin
        i_in = burst_sample(burst_taps, burst_position, burst_negative);
        q_in = burst_sample(burst_taps, burst_position, !burst_negative);
        if (burst_position == burst_taps - 1) begin
          burst_position = 0;
          burst_taps = ($urandom % 2) ? 31 : 27;
          burst_negative = $urandom % 2;
        end else begin
          burst_position++;
        end
      end
      default: begin
        i_in = 18'($signed(random_range(-16, 15)));
        q_in = 18'($signed(random_range(-16, 15)));
      end
    endcase

    flags_in = {enable, mark, 6'($urandom), window};
    inject_mask = 18'd0;
  endtask

  // coverage of the drive just applied
  logic last_window = 1'b0;
  logic last_enable = 1'b0;

  task automatic note_inputs();
    for (int n = 0; n < PAIRS; n++) begin
      if (flags_in[GATE] && !last_window && flags_in[ENABLE]) windows_by_bank[n][odd_first[n]]++;
      if (flags_in[ENABLE] && !last_enable && enable_low > 0) begin
        if (enable_low < TAP_COUNTS[n] + 2) drops_short[n]++;
        else drops_long[n]++;
      end
    end
    enable_low = flags_in[ENABLE] ? 0 : enable_low + 1;
    last_window = flags_in[GATE];
    last_enable = flags_in[ENABLE];
  endtask

  // asynchronous resets in mid-run, off both clock edges
  initial begin
    int hold;
    repeat (3) @(negedge clk);
    #1 rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      repeat (random_range(20000, 36000)) @(posedge clk);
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
    int failed;
    logic inject;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    for (int n = 0; n < PAIRS; n++) begin
      decimated[n] = 0;
      saturated_high[n] = 0;
      saturated_low[n] = 0;
      marks_by_bank[n] = '{0, 0};
      windows_by_bank[n] = '{0, 0};
      drops_short[n] = 0;
      drops_long[n] = 0;
      stopped[n] = 0;
    end

    while (cycle < CYCLES) begin
      @(negedge clk);
      compare_outputs();
      next_inputs(cycle < DIRECTED);
      note_inputs();

      // one flipped bit into the banked design only
      if (inject && cycle == INJECT_CYCLE) inject_mask = 18'h10000;

      cycle++;
    end

    for (int n = 0; n < PAIRS; n++) begin
      $display("taps %0d: %0d decimated, saturated %0d high %0d low, marks on banks %0d/%0d, windows on banks %0d/%0d, drops %0d short %0d long, %0d cycles stopped",
               TAP_COUNTS[n], decimated[n], saturated_high[n], saturated_low[n],
               marks_by_bank[n][0], marks_by_bank[n][1], windows_by_bank[n][0],
               windows_by_bank[n][1], drops_short[n], drops_long[n], stopped[n]);
    end
    $display("%0d cycles compared on %0d pairs, %0d resets, %0d mismatches", compared, PAIRS, resets,
             mismatches);

    // a case the run never reached fails it too
    failed = 0;
    for (int n = 0; n < PAIRS; n++) begin
      if (decimated[n] == 0 || saturated_high[n] == 0 || saturated_low[n] == 0
          || marks_by_bank[n][0] == 0 || marks_by_bank[n][1] == 0
          || windows_by_bank[n][0] == 0 || windows_by_bank[n][1] == 0
          || drops_short[n] == 0 || drops_long[n] == 0 || stopped[n] == 0) begin
        failed++;
      end
    end

    if (mismatches != 0) begin
      $display("UNIT FAIL %0d mismatches in %0d cycles", mismatches, compared);
      $fatal(1, "halfband outputs differ from release 2.0");
    end else if (failed != 0 || resets == 0) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "halfband stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
