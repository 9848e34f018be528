module rx_gate (
  input  logic        clk,
  input  logic        rst_n,

  // timing pins
  input  logic        tg_gate,
  input  logic        tg_window_start,
  input  logic        tg_period_start,
  input  logic        tg_period_end,
  input  logic        tg_run_first,
  input  logic        tg_run_last,
  input  logic        tg_half,

  // deskewed sample
  input  logic [15:0] sample_in,

  // joined stream
  output logic [8:0]  flags,
  output logic [15:0] sample
);

  localparam int GATE = 0;
  localparam int PERIOD_END = 3;
  localparam int IN_PERIOD = 8;

  logic [6:0]  timing;
  logic [15:0] aligned;
  logic        odd;
  logic        odd_next;
  logic        in_period;

  // timing pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 7'd0;
    end else begin
      timing <= {tg_half, tg_run_last, tg_run_first, tg_period_end, tg_period_start,
                 tg_window_start, tg_gate};
    end
  end

  // sample alignment
  always_ff @(posedge clk) begin
    aligned <= sample_in;
  end

  // decimation phase restarts at every window start
  assign odd_next = timing[1] ? 1'b0 : !odd;
  assign in_period = timing[2] | (flags[IN_PERIOD] & !flags[PERIOD_END]);

  // gate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      flags <= 9'd0;
    end else begin
      odd <= odd_next;
      flags <= {in_period, timing[GATE] & !odd_next, timing};
    end
  end

  always_ff @(posedge clk) begin
    sample <= aligned;
  end

endmodule
