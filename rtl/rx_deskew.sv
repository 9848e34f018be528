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
  /* verilator lint_off MULTIDRIVEN */
  logic [14:0][15:0] line;
  /* verilator lint_on MULTIDRIVEN */
  logic [14:0] row_clock;

  assign next_row = (write_row == 4'd14) ? 4'd0 : write_row + 4'd1;
  assign read_sum = 5'(next_row) + 5'd15 - 5'(cfg_deskew);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 4'd0;
      write_row <= 4'd0;
      read_row <= 4'd0;
    end else begin
      delay <= cfg_deskew;
      write_row <= next_row;
      read_row <= (read_sum >= 5'd15) ? 4'(read_sum - 5'd15) : 4'(read_sum);
    end
  end

  // One gated row is written per edge. In reset write_row rests at row 0, so every row is
  // clocked and the rows shift towards row 0, leaving the last 15 samples where row 0
  // expects them at the release.
  for (genvar k = 0; k < 15; k++) begin : g_row
    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  ((write_row == 4'(k)) | !rst_n),
      .scan_en (scan_en),
      .gclk    (row_clock[k])
    );

    if (k == 14) begin : g_newest
      always_ff @(posedge row_clock[k]) begin
        line[k] <= sample_in;
      end
    end else begin : g_older
      always_ff @(posedge row_clock[k]) begin
        line[k] <= rst_n ? sample_in : line[k + 1];
      end
    end
  end

  // A deskew of 15 reads the row that this edge writes, and gets its old sample.
  always_ff @(posedge clk) begin
    sample_out <= (delay == 4'd0) ? sample_in : line[read_row];
  end

endmodule
