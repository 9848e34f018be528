module rx_boxcar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // decimated stream from the halfband
  input  logic [8:0]  flags,
  input  logic [17:0] sample_i,
  input  logic [17:0] sample_q,

  // point in pulse pins
  output logic        pip_valid,
  output logic [39:0] pip_i,
  output logic [39:0] pip_q
);

  localparam int PERIOD_START = 2;
  localparam int PERIOD_END = 3;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  logic        clock_enable;
  logic        gclk;
  logic [39:0] sum_i;
  logic        result_clock;
  logic [39:0] sum_q;
  logic [39:0] next_i;
  logic [39:0] next_q;
  logic [39:0] base_i;
  logic [39:0] base_q;
  logic [39:0] add_i;
  logic [39:0] add_q;

  assign clock_enable = flags[ENABLE] | pip_valid;

  cell_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // sum of the period so far, restarted at each period start
  assign base_i = flags[PERIOD_START] ? 40'd0 : sum_i;
  assign base_q = flags[PERIOD_START] ? 40'd0 : sum_q;
  assign add_i = flags[DECIMATE] ? 40'(signed'(sample_i)) : 40'd0;
  assign add_q = flags[DECIMATE] ? 40'(signed'(sample_q)) : 40'd0;
  assign next_i = base_i + add_i;
  assign next_q = base_q + add_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 40'd0;
      sum_q <= 40'd0;
      pip_valid <= 1'b0;
    end else begin
      if (flags[ENABLE]) begin
        sum_i <= next_i;
        sum_q <= next_q;
      end
      pip_valid <= flags[ENABLE] & flags[PERIOD_END];
    end
  end

  // result at the period end, from clk with u_clock_gate's enable in its own
  cell_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (clock_enable & flags[ENABLE] & flags[PERIOD_END]),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    pip_i <= next_i;
    pip_q <= next_q;
  end

endmodule
