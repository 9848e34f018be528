module rx_mixer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  flags_in,
  input  logic [15:0] sample,
  input  logic [15:0] cosine,
  input  logic [15:0] minus_sine,

  output logic [8:0]  flags_out,
  output logic [17:0] i_out,
  output logic [17:0] q_out
);

  logic signed [19:0] i_top;
  logic signed [20:0] i_part [3];
  logic signed [19:0] q_top;
  logic signed [20:0] q_part [3];
  logic [8:0]         stage_flags;

  // partial products on the four nibbles of the oscillator, the top one signed
  always_ff @(posedge clk) begin
    i_top <= $signed(sample) * $signed(cosine[15:12]);
    q_top <= $signed(sample) * $signed(minus_sine[15:12]);
    for (int n = 0; n < 3; n++) begin
      i_part[n] <= $signed(sample) * $signed({1'b0, cosine[4 * n +: 4]});
      q_part[n] <= $signed(sample) * $signed({1'b0, minus_sine[4 * n +: 4]});
    end
  end

  // sum, round half up, keep 18 bits
  always_ff @(posedge clk) begin
    i_out <= 18'(((32'(i_top) <<< 12) + (32'(i_part[2]) <<< 8) + (32'(i_part[1]) <<< 4)
                  + 32'(i_part[0]) + 32'sd4096) >>> 13);
    q_out <= 18'(((32'(q_top) <<< 12) + (32'(q_part[2]) <<< 8) + (32'(q_part[1]) <<< 4)
                  + 32'(q_part[0]) + 32'sd4096) >>> 13);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_flags <= 9'd0;
      flags_out <= 9'd0;
    end else begin
      stage_flags <= flags_in;
      flags_out <= stage_flags;
    end
  end

endmodule
