module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] read_data;
  reg  [63:0] stuck_mask = '0;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(read_data), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  assign A_DOUT = read_data & ~stuck_mask;

  // the instance whose path contains +stuck_sram=TEXT reads bit +stuck_bit=N (default 13) as 0
  initial begin
    string target;
    string path;
    int bit_index;
    path = $sformatf("%m");
    if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 13;
    if ($value$plusargs("stuck_sram=%s", target) && target.len() > 0)
      for (int at = 0; at + target.len() <= path.len(); at++)
        if (path.substr(at, at + target.len() - 1) == target) begin
          stuck_mask[bit_index] = 1'b1;
          $display("stuck-at-0 on A_DOUT[%0d] of %s", bit_index, path);
          break;
        end
  end

endmodule
