module rx_halfband #(
  parameter int TAPS = 31
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // mixer side, every cycle
  input  logic [8:0]  flags_in,
  input  logic [17:0] i_in,
  input  logic [17:0] q_in,

  // decimated side, every cycle with valid on flags_out[7]
  output logic [8:0]  flags_out,
  output logic [17:0] i_out,
  output logic [17:0] q_out
);

  localparam int GATE = 0;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int SIDES = (TAPS + 1) / 4;
  localparam int PAIRS = (SIDES + 1) / 2;
  localparam int GROUPS = (PAIRS + 3) / 3;
  localparam int LINGER = TAPS + 2;

  // odd taps c_1 .. c_M of each tap count, from scripts/halfband_coefficients.py
  function automatic int side_tap(input int taps, input int m);
    int values [10];
    case (taps)
      23: values = '{10192, -2825, 1151, -434, 122, -14, 0, 0, 0, 0};
      27: values = '{10265, -3001, 1372, -635, 260, -81, 12, 0, 0, 0};
      31: values = '{10303, -3113, 1527, -795, 393, -171, 58, -10, 0, 0};
      35: values = '{10333, -3191, 1638, -919, 509, -263, 120, -44, 9, 0};
      39: values = '{10350, -3246, 1721, -1015, 606, -349, 187, -89, 35, -8};
      default: values = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    endcase
    return values[m - 1];
  endfunction

  logic              gclk;
  logic [5:0]        linger;
  logic              clock_enable;

  logic               odd_first;
  logic [1:0]         bank_enable;
  logic [1:0]         bank_clk;
  logic signed [17:0] sample_i;
  logic signed [17:0] sample_q;
  /* verilator lint_off MULTIDRIVEN */
  logic signed [17:0] line_i [TAPS + 1];
  logic signed [17:0] line_q [TAPS + 1];
  /* verilator lint_on MULTIDRIVEN */
  logic signed [17:0] tap_i [TAPS + 1];
  logic signed [17:0] tap_q [TAPS + 1];
  logic [8:0]         line_flags [CENTRE + 1];
  logic               next_decimate;

  logic               phase_i;
  logic               phase_q;
  logic signed [18:0] pair [1:SIDES];
  logic signed [17:0] middle;
  logic               load;

  logic signed [18:0] operand [1:SIDES];
  logic signed [17:0] centre;
  logic signed [33:0] high_term [1:2 * PAIRS];
  logic signed [33:0] low_term [1:2 * PAIRS];
  logic signed [17:0] centre_1;
  logic signed [17:0] centre_2;
  logic signed [33:0] pair_sum [PAIRS];
  logic signed [33:0] group_term [3 * GROUPS];
  logic signed [33:0] group_sum [GROUPS];
  logic signed [33:0] total;
  logic signed [18:0] shifted;
  logic signed [17:0] result;
  logic signed [17:0] result_i;
  logic [8:0]         stage_flags [5];

  // only the tap counts of the coefficient table are built
  taps_accepted: assert property (
    @(posedge clk) TAPS == 23 || TAPS == 27 || TAPS == 31 || TAPS == 35 || TAPS == 39
  );

  // clock runs while enabled samples are in flight and until the line holds zeros again
  assign clock_enable = flags_in[ENABLE] | (linger != 6'd0);

  cell_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      linger <= 6'd0;
    end else if (flags_in[ENABLE]) begin
      linger <= 6'(LINGER);
    end else begin
      linger <= linger - 6'd1;
    end
  end

  // Each delay line is split into an even and an odd bank that take the new sample on
  // alternate edges of gclk. Sample n - k then sits at entry k, or at entry k ^ 1 while
  // odd_first is set, and line_i needs one entry more than the taps for that reason.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      odd_first <= 1'b0;
    end else begin
      odd_first <= !odd_first;
    end
  end

  // The bank gates take clk rather than gclk to keep the banks one gate from clk, like
  // the rest of the halfband, and their enables include clock_enable for that reason.
  assign bank_enable = {clock_enable & !odd_first, clock_enable & odd_first};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_enable[b]),
      .scan_en (scan_en),
      .gclk    (bank_clk[b])
    );
  end

  // delay line, zero outside the window and in disabled runs
  assign sample_i = (flags_in[GATE] && flags_in[ENABLE]) ? i_in : 18'sd0;
  assign sample_q = (flags_in[GATE] && flags_in[ENABLE]) ? q_in : 18'sd0;

  for (genvar k = 0; k <= TAPS; k++) begin : g_line
    if (k < 2) begin : g_first
      always_ff @(posedge bank_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          line_i[k] <= 18'sd0;
          line_q[k] <= 18'sd0;
        end else begin
          line_i[k] <= sample_i;
          line_q[k] <= sample_q;
        end
      end
    end else begin : g_next
      always_ff @(posedge bank_clk[k % 2] or negedge rst_n) begin
        if (!rst_n) begin
          line_i[k] <= 18'sd0;
          line_q[k] <= 18'sd0;
        end else begin
          line_i[k] <= line_i[k - 2];
          line_q[k] <= line_q[k - 2];
        end
      end
    end
  end

  // flags beside the line
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= CENTRE; k++) begin
        line_flags[k] <= 9'd0;
      end
      next_decimate <= 1'b0;
    end else begin
      // A disabled run must leave no decimation mark in the line, because the clock
      // stops with the line and the mark would pair I with Q when the receiver returns.
      line_flags[0] <= {flags_in[ENABLE], flags_in[DECIMATE] & flags_in[ENABLE], flags_in[DECIMATE - 1:0]};
      for (int k = 1; k <= CENTRE; k++) begin
        line_flags[k] <= line_flags[k - 1];
      end
      next_decimate <= line_flags[CENTRE][DECIMATE];
    end
  end

  // line in sample order
  always_comb begin
    for (int k = 0; k <= TAPS; k++) begin
      tap_i[k] = odd_first ? line_i[k ^ 1] : line_i[k];
      tap_q[k] = odd_first ? line_q[k ^ 1] : line_q[k];
    end
  end

  // symmetric pairs, I in the decimation cycle and Q one cycle later
  assign phase_i = line_flags[CENTRE][DECIMATE];
  assign phase_q = next_decimate;
  assign load = phase_i | phase_q;

  always_comb begin
    for (int m = 1; m <= SIDES; m++) begin
      if (phase_q) begin
        pair[m] = 19'(tap_q[CENTRE + 2 - 2 * m]) + 19'(tap_q[CENTRE + 2 * m]);
      end else begin
        pair[m] = 19'(tap_i[CENTRE + 1 - 2 * m]) + 19'(tap_i[CENTRE - 1 + 2 * m]);
      end
    end
    if (phase_q) begin
      middle = tap_q[CENTRE + 1];
    end else begin
      middle = tap_i[CENTRE];
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      operand <= pair;
      centre <= middle;
    end
  end

  // coefficient products, each split into c = 128 upper + lower with lower in -64..63,
  // so that no stage holds more than two adder levels
  for (genvar m = 1; m <= SIDES; m++) begin : g_product
    localparam int COEFFICIENT = side_tap(TAPS, m);
    localparam int UPPER = (COEFFICIENT + 64) >>> 7;
    localparam int LOWER = COEFFICIENT - 128 * UPPER;

    if (UPPER != 0) begin : g_upper
      logic signed [26:0] upper;
      always_ff @(posedge gclk) begin
        upper <= 27'(operand[m]) * 27'(UPPER);
      end
      assign high_term[m] = 34'(upper) <<< 7;
    end else begin : g_no_upper
      assign high_term[m] = 34'sd0;
    end

    if (LOWER != 0) begin : g_lower
      logic signed [25:0] lower;
      always_ff @(posedge gclk) begin
        lower <= 26'(operand[m]) * 26'(LOWER);
      end
      assign low_term[m] = 34'(lower);
    end else begin : g_no_lower
      assign low_term[m] = 34'sd0;
    end
  end

  for (genvar m = SIDES + 1; m <= 2 * PAIRS; m++) begin : g_padding
    assign high_term[m] = 34'sd0;
    assign low_term[m] = 34'sd0;
  end

  always_ff @(posedge gclk) begin
    centre_1 <= centre;
    centre_2 <= centre_1;
  end

  // adder tree: pairs of taps, then groups of three with the centre and the rounding
  always_ff @(posedge gclk) begin
    for (int g = 0; g < PAIRS; g++) begin
      pair_sum[g] <= high_term[2 * g + 1] + low_term[2 * g + 1]
                   + high_term[2 * g + 2] + low_term[2 * g + 2];
    end
  end

  always_comb begin
    for (int k = 0; k < 3 * GROUPS; k++) begin
      group_term[k] = 34'sd0;
    end
    for (int g = 0; g < PAIRS; g++) begin
      group_term[g] = pair_sum[g];
    end
    group_term[PAIRS] = (34'(centre_2) <<< 14) + 34'sd16384;
  end

  always_ff @(posedge gclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_term[3 * g] + group_term[3 * g + 1] + group_term[3 * g + 2];
    end
  end

  always_comb begin
    total = 34'sd0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + group_sum[g];
    end
  end

  // scale and saturate
  assign shifted = 19'(total >>> 15);

  always_ff @(posedge gclk) begin
    if (shifted > 19'sd131071) begin
      result <= 18'sd131071;
    end else if (shifted < -19'sd131072) begin
      result <= -18'sd131072;
    end else begin
      result <= 18'(shifted);
    end
    result_i <= result;
  end

  // centre flags follow the arithmetic
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        stage_flags[s] <= 9'd0;
      end
      flags_out <= 9'd0;
    end else begin
      stage_flags[0] <= line_flags[CENTRE];
      for (int s = 1; s < 5; s++) begin
        stage_flags[s] <= stage_flags[s - 1];
      end
      flags_out <= stage_flags[4];
    end
  end

  assign i_out = result_i;
  assign q_out = result;

endmodule
