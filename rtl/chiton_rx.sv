module chiton_rx #(
  parameter int HB_TAPS = 27
) (
  input  logic        clk,
  input  logic        rst_n,

  // converter
  input  logic [15:0] adc_sample,

  // timing
  input  logic        tg_gate,
  input  logic        tg_window_start,
  input  logic        tg_period_start,
  input  logic        tg_period_end,
  input  logic        tg_run_first,
  input  logic        tg_run_last,
  input  logic        tg_half,

  // configuration
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_deskew,
  input  logic [31:0] cfg_nco_freq,
  input  logic [15:0] cfg_nco_phase,
  input  logic        cfg_nco_reload,

  // profile readout
  input  logic        prof_rd_valid,
  output logic        prof_rd_ready,
  input  logic [7:0]  prof_rd_bin,
  output logic        prof_data_valid,
  output logic [63:0] prof_data,
  output logic        prof_done,
  output logic        prof_done_half,

  // point in pulse
  output logic        pip_valid,
  output logic [39:0] pip_i,
  output logic [39:0] pip_q,

  // memory test
  input  logic        mbist_start,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic        mbist_fail,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic [15:0] input_sample;
  logic [15:0] deskewed_sample;
  logic [8:0]  gate_flags;
  logic [15:0] gate_sample;
  logic [8:0]  nco_flags;
  logic [15:0] nco_sample;
  logic [15:0] cosine;
  logic [15:0] minus_sine;
  logic [8:0]  mixer_flags;
  logic [17:0] mixer_i;
  logic [17:0] mixer_q;
  logic [8:0]  decimated_flags;
  logic [17:0] decimated_i;
  logic [17:0] decimated_q;

  logic        bist_request;
  logic        bist_ready_even;
  logic        bist_ready_odd;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic        mbist_busy_last;
  logic        profile_clear;

  // sample and timing
  rx_input u_input (
    .clk        (clk),
    .adc_sample (adc_sample),
    .sample     (input_sample)
  );

  rx_deskew u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_deskew (cfg_deskew),
    .sample_in  (input_sample),
    .sample_out (deskewed_sample)
  );

  rx_gate u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .tg_gate         (tg_gate),
    .tg_window_start (tg_window_start),
    .tg_period_start (tg_period_start),
    .tg_period_end   (tg_period_end),
    .tg_run_first    (tg_run_first),
    .tg_run_last     (tg_run_last),
    .tg_half         (tg_half),
    .sample_in       (deskewed_sample),
    .flags           (gate_flags),
    .sample          (gate_sample)
  );

  // baseband
  rx_nco u_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_nco_freq   (cfg_nco_freq),
    .cfg_nco_phase  (cfg_nco_phase),
    .cfg_nco_reload (cfg_nco_reload),
    .flags_in       (gate_flags),
    .sample_in      (gate_sample),
    .flags_out      (nco_flags),
    .sample_out     (nco_sample),
    .cosine         (cosine),
    .minus_sine     (minus_sine)
  );

  rx_mixer u_mixer (
    .clk        (clk),
    .rst_n      (rst_n),
    .flags_in   (nco_flags),
    .sample     (nco_sample),
    .cosine     (cosine),
    .minus_sine (minus_sine),
    .flags_out  (mixer_flags),
    .i_out      (mixer_i),
    .q_out      (mixer_q)
  );

  rx_halfband #(
    .TAPS (HB_TAPS)
  ) u_halfband (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flags_in  (mixer_flags),
    .i_in      (mixer_i),
    .q_in      (mixer_q),
    .flags_out (decimated_flags),
    .i_out     (decimated_i),
    .q_out     (decimated_q)
  );

  // profile and point in pulse
  rx_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .flags           (decimated_flags),
    .sample_i        (decimated_i),
    .sample_q        (decimated_q),
    .prof_rd_valid   (prof_rd_valid),
    .prof_rd_bin     (prof_rd_bin),
    .prof_rd_ready   (prof_rd_ready),
    .prof_data_valid (prof_data_valid),
    .prof_data       (prof_data),
    .prof_done       (prof_done),
    .prof_done_half  (prof_done_half),
    .clear           (profile_clear),
    .bist_request    (bist_request),
    .bist_ready_even (bist_ready_even),
    .bist_ready_odd  (bist_ready_odd),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_even  (read_data_even),
    .read_data_odd   (read_data_odd)
  );

  rx_boxcar u_boxcar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flags     (decimated_flags),
    .sample_i  (decimated_i),
    .sample_q  (decimated_q),
    .pip_valid (pip_valid),
    .pip_i     (pip_i),
    .pip_q     (pip_q)
  );

  // memory test
  rx_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .bist_request    (bist_request),
    .bist_ready_0    (bist_ready_even),
    .bist_ready_1    (bist_ready_odd),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (read_data_even),
    .read_data_1     (read_data_odd)
  );

  // both halves are empty once a test has ended, passed, failed or stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy_last <= 1'b0;
      profile_clear <= 1'b0;
    end else begin
      mbist_busy_last <= mbist_busy;
      profile_clear <= mbist_busy_last & !mbist_busy;
    end
  end

  // chains are stitched in the layout; until then the outputs stay low
  assign scan_out = 8'h00;

endmodule
