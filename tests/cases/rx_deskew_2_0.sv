// release 2.0's rx_deskew from commit 63fe577, the reference of the unit bench
module rx_deskew_2_0 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_deskew,
  input  logic [15:0] sample_in,
  output logic [15:0] sample_out
);

  logic [3:0]  delay;
  logic [15:0] line [15];
  logic [15:0] taps [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 4'd0;
    end else begin
      delay <= cfg_deskew;
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= sample_in;
    for (int k = 1; k < 15; k++) begin
      line[k] <= line[k - 1];
    end
  end

  // tap select
  always_comb begin
    taps[0] = sample_in;
    for (int k = 1; k < 16; k++) begin
      taps[k] = line[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    sample_out <= taps[delay];
  end

endmodule
