module chiton_rx #(
  parameter int HB_TAPS = 31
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
