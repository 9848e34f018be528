module top_regs (
  input  logic             axil_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             core_active,

  // from the slave
  input  logic             write,
  input  logic [9:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_error,
  input  logic [9:0]       read_address,
  output logic [31:0]      read_data,
  output logic             read_error,

  // status from the clk domain
  input  logic             running,
  input  logic             mbist_active,
  input  logic             half,
  input  logic [3:0]       profile_half,
  input  logic [31:0]      run_count,
  input  logic [15:0]      trigger_ignored,
  input  logic [15:0]      profile_drops,
  input  logic [15:0]      result_drops,
  input  logic             dropped,

  // settings
  output logic             run,
  output logic             trigger_external,
  output logic [19:0]      window_delay,
  output logic [20:0]      window_start_mark,
  output logic [20:0]      window_stop_mark,
  output logic [20:0]      end_mark,
  output logic [20:0]      turn_mark,
  output logic [14:0]      repeats,
  output logic [3:0][31:0] nco_freq,
  output logic [3:0][15:0] nco_phase,
  output logic [3:0]       rx_enable,
  output logic [3:0]       rx_reload,
  output logic [3:0][3:0]  rx_deskew
);

  localparam logic [31:0] IDENTITY = 32'h4350_5044;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_RUN_COUNT = 10'h003;
  localparam logic [9:0] ADDRESS_PERIOD = 10'h004;
  localparam logic [9:0] ADDRESS_WIN_DELAY = 10'h005;
  localparam logic [9:0] ADDRESS_WIN_WIDTH = 10'h006;
  localparam logic [9:0] ADDRESS_REPEAT = 10'h007;
  localparam logic [9:0] ADDRESS_TRIG_IGNORED = 10'h008;
  localparam logic [9:0] ADDRESS_PROFILE_DROPS = 10'h009;
  localparam logic [9:0] ADDRESS_RESULT_DROPS = 10'h00A;

  logic [31:0] merged;
  logic [20:0] period;
  logic [20:0] window_width;
  logic [21:0] window_sum;
  logic [31:0] ctrl_word;
  logic [31:0] period_word;
  logic [31:0] delay_word;
  logic [31:0] width_word;
  logic [31:0] repeat_word;
  logic [3:0][31:0] freq_word;
  logic [3:0][31:0] phase_word;
  logic [3:0][31:0] rx_ctrl_word;

  logic        write_receiver;
  logic [1:0]  write_index;
  logic        read_receiver;
  logic [1:0]  read_index;

  logic        timing_locked;
  logic        timing_valid;
  logic [8:0]  quarter_margin;
  logic [13:0] product;

  logic        period_valid;
  logic        width_valid;
  logic        repeat_valid;
  logic        write_allowed;

  logic [3:0]  timing_load;
  logic [3:0]  timing_clock;
  logic        timing_loaded;
  logic        mark_clock;

  // current words
  assign ctrl_word = {30'd0, trigger_external, run};
  assign period_word = {11'd0, period};
  assign delay_word = {12'd0, window_delay};
  assign width_word = {11'd0, window_width};
  assign repeat_word = {17'd0, repeats};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      freq_word[r] = nco_freq[r];
      phase_word[r] = {16'd0, nco_phase[r]};
      rx_ctrl_word[r] = {24'd0, rx_deskew[r], 2'd0, rx_reload[r], rx_enable[r]};
    end
  end

  // receiver block decode, 0x040 + 0x10 r
  assign write_receiver = (write_address[9:4] == 6'd1) && (write_address[1:0] != 2'd3);
  assign write_index = write_address[3:2];
  assign read_receiver = (read_address[9:4] == 6'd1) && (read_address[1:0] != 2'd3);
  assign read_index = read_address[3:2];

  // byte strobes over the word being written
  always_comb begin
    logic [31:0] current;
    current = 32'd0;
    if (write_receiver) begin
      case (write_address[1:0])
        2'd0: current = freq_word[write_index];
        2'd1: current = phase_word[write_index];
        default: current = rx_ctrl_word[write_index];
      endcase
    end else begin
      case (write_address)
        ADDRESS_CTRL: current = ctrl_word;
        ADDRESS_PERIOD: current = period_word;
        ADDRESS_WIN_DELAY: current = delay_word;
        ADDRESS_WIN_WIDTH: current = width_word;
        ADDRESS_REPEAT: current = repeat_word;
        default: current = 32'd0;
      endcase
    end
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = write_strobe[b] ? write_data[8 * b +: 8] : current[8 * b +: 8];
    end
  end

  // run rule from the stored timing values
  // N P >= 1280 + 8 N is N (P/4 - 2) >= 320; it always holds for N >= 23 or P >= 1288
  assign quarter_margin = period[10:2] - 9'd2;
  assign product = repeats[4:0] * quarter_margin;
  assign timing_valid = (window_sum <= {1'b0, period})
                      && (window_width <= period)
                      && ((repeats >= 15'd23) || (period >= 21'd1288) || (product >= 14'd320));

  assign timing_locked = run | running;

  // field checks of the merged word
  assign period_valid = (merged[1:0] == 2'd0) && (merged[20:0] >= 21'd64) && (merged[20:0] <= 21'h10_0000);
  assign width_valid = (merged[20:0] != 21'd0) && (merged[20:0] <= 21'h10_0000);
  assign repeat_valid = (merged[14:0] != 15'd0) && (merged[14:0] <= 15'h4000);

  always_comb begin
    write_allowed = 1'b0;
    if (write_receiver) begin
      write_allowed = 1'b1;
    end else begin
      case (write_address)
        ADDRESS_CTRL: write_allowed = !merged[0] || (timing_valid && !mbist_active);
        ADDRESS_PERIOD: write_allowed = period_valid && !timing_locked;
        ADDRESS_WIN_DELAY: write_allowed = !timing_locked;
        ADDRESS_WIN_WIDTH: write_allowed = width_valid && !timing_locked;
        ADDRESS_REPEAT: write_allowed = repeat_valid && !timing_locked;
        default: write_allowed = 1'b0;
      endcase
    end
  end

  assign write_error = !write_allowed;

  // control; a core reset or a memory test clears RUN
  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      trigger_external <= 1'b0;
    end else begin
      if (write && write_allowed && write_address == ADDRESS_CTRL) begin
        run <= merged[0];
        trigger_external <= merged[1];
      end
      if (!core_active || mbist_active) begin
        run <= 1'b0;
      end
    end
  end

  // timing, one gate a register, open for its own write and for the AXI reset
  assign timing_load[0] = !reset_n || (write && write_allowed && write_address == ADDRESS_PERIOD);
  assign timing_load[1] = !reset_n || (write && write_allowed && write_address == ADDRESS_WIN_DELAY);
  assign timing_load[2] = !reset_n || (write && write_allowed && write_address == ADDRESS_WIN_WIDTH);
  assign timing_load[3] = !reset_n || (write && write_allowed && write_address == ADDRESS_REPEAT);

  for (genvar k = 0; k < 4; k++) begin : g_timing_gate
    cell_clock_gate u_gate (
      .clk     (axil_clk),
      .enable  (timing_load[k]),
      .scan_en (scan_en),
      .gclk    (timing_clock[k])
    );
  end

  always_ff @(posedge timing_clock[0]) begin
    period <= reset_n ? merged[20:0] : 21'd1024;
  end

  always_ff @(posedge timing_clock[1]) begin
    window_delay <= reset_n ? merged[19:0] : 20'd0;
  end

  always_ff @(posedge timing_clock[2]) begin
    window_width <= reset_n ? merged[20:0] : 21'd1024;
  end

  always_ff @(posedge timing_clock[3]) begin
    repeats <= reset_n ? merged[14:0] : 15'd16;
  end

  // Period offsets of the cycle before each event follow the timing registers one edge
  // later. Those are refused while RUN is set, and a CTRL write takes at least three
  // edges after the last of them.
  always_ff @(posedge axil_clk) begin
    timing_loaded <= |timing_load;
  end

  cell_clock_gate u_mark_gate (
    .clk     (axil_clk),
    .enable  (timing_loaded),
    .scan_en (scan_en),
    .gclk    (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    window_sum <= {2'd0, window_delay} + {1'b0, window_width};
    window_start_mark <= {1'b0, window_delay} - 21'd1;
    window_stop_mark <= window_delay + window_width - 21'd1;
    end_mark <= period - 21'd2;
    turn_mark <= period - 21'd3;
  end

  // receivers; the NCO words have a gate each, the control fields keep their enable
  for (genvar r = 0; r < 4; r++) begin : g_receiver
    logic freq_clock;
    logic phase_clock;

    cell_clock_gate u_freq_gate (
      .clk     (axil_clk),
      .enable  (!reset_n || (write && write_receiver && write_index == 2'(r) && write_address[1:0] == 2'd0)),
      .scan_en (scan_en),
      .gclk    (freq_clock)
    );

    cell_clock_gate u_phase_gate (
      .clk     (axil_clk),
      .enable  (!reset_n || (write && write_receiver && write_index == 2'(r) && write_address[1:0] == 2'd1)),
      .scan_en (scan_en),
      .gclk    (phase_clock)
    );

    always_ff @(posedge freq_clock) begin
      nco_freq[r] <= reset_n ? merged : 32'd0;
    end

    always_ff @(posedge phase_clock) begin
      nco_phase[r] <= reset_n ? merged[15:0] : 16'd0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      rx_enable <= 4'hF;
      rx_reload <= 4'h0;
      rx_deskew <= '0;
    end else if (write && write_receiver && write_address[1:0] >= 2'd2) begin
      rx_enable[write_index] <= merged[0];
      rx_reload[write_index] <= merged[1];
      rx_deskew[write_index] <= merged[7:4];
    end
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    if (read_receiver) begin
      case (read_address[1:0])
        2'd0: read_data = freq_word[read_index];
        2'd1: read_data = phase_word[read_index];
        default: read_data = rx_ctrl_word[read_index];
      endcase
    end else begin
      case (read_address)
        ADDRESS_ID: read_data = IDENTITY;
        ADDRESS_CTRL: read_data = ctrl_word;
        ADDRESS_STATUS: read_data = {24'd0, profile_half, dropped, half, mbist_active, running};
        ADDRESS_RUN_COUNT: read_data = run_count;
        ADDRESS_PERIOD: read_data = period_word;
        ADDRESS_WIN_DELAY: read_data = delay_word;
        ADDRESS_WIN_WIDTH: read_data = width_word;
        ADDRESS_REPEAT: read_data = repeat_word;
        ADDRESS_TRIG_IGNORED: read_data = {16'd0, trigger_ignored};
        ADDRESS_PROFILE_DROPS: read_data = {16'd0, profile_drops};
        ADDRESS_RESULT_DROPS: read_data = {16'd0, result_drops};
        default: read_error = 1'b1;
      endcase
    end
  end

endmodule
