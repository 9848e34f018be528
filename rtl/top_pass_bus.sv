module top_pass_bus (
  input  logic         clk,
  input  logic [143:0] cal_in,
  output logic [143:0] cal_out
);

  logic [143:0] stage_north;
  logic [143:0] stage_south;

  always_ff @(posedge clk) begin
    stage_north <= cal_in;
    stage_south <= stage_north;
  end

  assign cal_out = stage_south;

endmodule
