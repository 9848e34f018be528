// release 2.1's sram_256x64 from commit d6b34a3, the reference of the unit bench
module sram_256x64_2_1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // functional port
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // memory test port
  input  logic        bist_request,
  output logic        bist_ready,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  typedef enum logic [1:0] {
    FUNCTIONAL,
    ENTER,
    TEST,
    LEAVE
  } state_t;

  state_t     state;
  logic [1:0] step;
  logic       quiet;
  logic       bist_mode;
  logic       reset_seen;
  logic       reset_held;
  logic       read_seen;

  logic       memory_enable;
  logic       test_enable;
  logic       access;
  logic [63:0] memory_out;

  // port sequencing
  // both enables stay low from one edge before to one edge after a change of
  // bist_mode, as the macro requires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LEAVE;
      step <= 2'd0;
      quiet <= 1'b1;
      bist_ready <= 1'b0;
    end else begin
      case (state)
        FUNCTIONAL: begin
          if (bist_request) begin
            state <= ENTER;
            step <= 2'd0;
            quiet <= 1'b1;
          end
        end
        ENTER: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            state <= TEST;
            quiet <= 1'b0;
            bist_ready <= 1'b1;
          end
        end
        TEST: begin
          if (!bist_request) begin
            state <= LEAVE;
            step <= 2'd0;
            quiet <= 1'b1;
          end
        end
        LEAVE: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            state <= FUNCTIONAL;
            quiet <= 1'b0;
            bist_ready <= 1'b0;
          end
        end
        default: begin
          state <= LEAVE;
        end
      endcase
    end
  end

  // bist_mode has no asynchronous reset: cutting it at once could meet an access in
  // the cycle before, so a reset clears it two edges after it arrives instead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_held <= reset_seen;
    if (reset_held) begin
      bist_mode <= 1'b0;
    end else if (state == ENTER && step == 2'd1) begin
      bist_mode <= 1'b1;
    end else if (state == LEAVE && step == 2'd1) begin
      bist_mode <= 1'b0;
    end
  end

  // enables, held low in test_mode
  assign memory_enable = (read | write) & !quiet & !bist_mode & !test_mode;
  assign test_enable = (bist_read | bist_write) & !quiet & bist_mode & !test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (test_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data capture beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= (memory_enable & read) | (test_enable & bist_read);
    end
  end

  // The read register loads A_DOUT with no gate in front, since the macro's access time
  // leaves no room for a load enable at 6.667 ns; a clock gate takes the enable instead.
  logic read_clock;

  cell_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_seen),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_out;
  end

  // port switch rule
  assign access = (memory_enable & (write | read)) | (test_enable & (bist_write | bist_read));

  switch_without_access: assert property (
    @(posedge clk) disable iff ($isunknown(rst_n)) $changed(bist_mode) |-> !access && !$past(access) && !$past(access, 2)
  );

endmodule
