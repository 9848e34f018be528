module rx_input (
  input  logic        clk,
  input  logic [15:0] adc_sample,
  output logic [15:0] sample
);

  always_ff @(posedge clk) begin
    sample <= adc_sample;
  end

endmodule
