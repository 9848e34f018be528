module rx_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration pins
  input  logic        cfg_enable,
  input  logic [31:0] cfg_nco_freq,
  input  logic [15:0] cfg_nco_phase,
  input  logic        cfg_nco_reload,

  // joined stream from the gate register
  input  logic [8:0]  flags_in,
  input  logic [15:0] sample_in,

  // to the mixer
  output logic [8:0]  flags_out,
  output logic [15:0] sample_out,
  output logic [15:0] cosine,
  output logic [15:0] minus_sine
);

  localparam int PERIOD_START = 2;
  localparam int RUN_FIRST = 4;
  localparam int IN_PERIOD = 8;

  logic        enable_pin;
  logic [31:0] freq_pin;
  logic [15:0] phase_pin;
  logic        reload_pin;

  logic        enable_copy;
  logic [31:0] freq_copy;
  logic        copy_clock;
  logic [15:0] phase_copy;
  logic        reload_copy;
  logic        run_start;
  logic        restart;
  logic        enable_now;

  logic [31:0] accumulator;
  logic [9:0]  table_index;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic        sine_negative;
  logic        cosine_negative;
  logic [14:0] sine_lookup;
  logic [14:0] cosine_lookup;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic [1:0]  index_sign;
  logic [1:0]  magnitude_sign;

  logic [8:0]  stage_flags [3];
  logic [15:0] stage_sample [3];

  // configuration pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      freq_pin <= 32'd0;
      phase_pin <= 16'd0;
      reload_pin <= 1'b0;
    end else begin
      enable_pin <= cfg_enable;
      freq_pin <= cfg_nco_freq;
      phase_pin <= cfg_nco_phase;
      reload_pin <= cfg_nco_reload;
    end
  end

  // own copies, taken with the first cycle of a run
  assign run_start = flags_in[PERIOD_START] & flags_in[RUN_FIRST];
  assign restart = flags_in[PERIOD_START] & (flags_in[RUN_FIRST] | reload_copy);
  assign enable_now = run_start ? enable_pin : enable_copy;

  cell_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (run_start),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable_copy <= 1'b0;
      freq_copy <= 32'd0;
      phase_copy <= 16'd0;
      reload_copy <= 1'b0;
    end else begin
      enable_copy <= enable_pin;
      freq_copy <= freq_pin;
      phase_copy <= phase_pin;
      reload_copy <= reload_pin;
    end
  end

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 32'd0;
    end else if (restart) begin
      accumulator <= 32'd0;
    end else begin
      accumulator <= accumulator + freq_copy;
    end
  end

  // phase offset and quadrant
  assign table_index = 10'((accumulator[31:16] + phase_copy) >> 6);

  always_ff @(posedge clk) begin
    sine_index <= table_index[8] ? ~table_index[7:0] : table_index[7:0];
    cosine_index <= table_index[8] ? table_index[7:0] : ~table_index[7:0];
    index_sign <= {~table_index[9], table_index[9] ^ table_index[8]};
  end

  // table lookup
  rx_sine_table u_sine_table (
    .index   (sine_index),
    .quarter (sine_lookup)
  );

  rx_sine_table u_cosine_table (
    .index   (cosine_index),
    .quarter (cosine_lookup)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_lookup;
    cosine_magnitude <= cosine_lookup;
    magnitude_sign <= index_sign;
  end

  // signs
  assign sine_negative = magnitude_sign[1];
  assign cosine_negative = magnitude_sign[0];

  always_ff @(posedge clk) begin
    minus_sine <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

  // stream alongside, the enable of the run replacing the in-period flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_flags[0] <= 9'd0;
      stage_flags[1] <= 9'd0;
      stage_flags[2] <= 9'd0;
      flags_out <= 9'd0;
    end else begin
      stage_flags[0] <= {flags_in[IN_PERIOD] & enable_now, flags_in[7:0]};
      stage_flags[1] <= stage_flags[0];
      stage_flags[2] <= stage_flags[1];
      flags_out <= stage_flags[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_sample[0] <= sample_in;
    stage_sample[1] <= stage_sample[0];
    stage_sample[2] <= stage_sample[1];
    sample_out <= stage_sample[2];
  end

endmodule
