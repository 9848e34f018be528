module rx_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_deskew,
  input  logic [15:0] sample_in,
  output logic [15:0] sample_out
);

  logic [3:0]  delay;
  logic [3:0]  write_row;
  logic [3:0]  next_row;
  logic [3:0]  read_row;
  logic [4:0]  read_sum;
  logic [14:0][15:0] line;
  logic [14:0] row_clock;

  // Value 15, seen only at power-up, writes row 0 and steps on as row 0 does.
  always_comb begin
    if (write_row < 4'd14) begin
      next_row = write_row + 4'd1;
    end else if (write_row == 4'd14) begin
      next_row = 4'd0;
    end else begin
      next_row = 4'd1;
    end
  end

  assign read_sum = 5'(next_row) + 5'd15 - 5'(cfg_deskew);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 4'd0;
      read_row <= 4'd0;
    end else begin
      delay <= cfg_deskew;
      read_row <= (read_sum >= 5'd15) ? 4'(read_sum - 5'd15) : 4'(read_sum);
    end
  end

  // The write pointer has no reset and steps on every edge, a core reset included, so the
  // rows keep their circular order across a reset of any length.
  always_ff @(posedge clk) begin
    write_row <= next_row;
  end

  // one gated row written per edge
  for (genvar k = 0; k < 15; k++) begin : g_row
    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  ((write_row == 4'(k)) | ((k == 0) & (write_row == 4'd15))),
      .scan_en (scan_en),
      .gclk    (row_clock[k])
    );

    always_ff @(posedge row_clock[k]) begin
      line[k] <= sample_in;
    end
  end

  // A deskew of 15 reads the row that this edge writes, and gets its old sample.
  always_ff @(posedge clk) begin
    sample_out <= (delay == 4'd0) ? sample_in : line[read_row];
  end

endmodule
