module top_tap (
  input  logic       jtag_tck,
  input  logic       jtag_trst_n,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,

  // memory test, clk domain status
  output logic       mbist_run,
  input  logic [7:0] mbist_status
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h0C1D_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [7:0]  status_sync;
  logic        status_done;
  logic [6:0]  status_held;
  logic [7:0]  status;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= 4'b0001;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // status from the clk domain
  for (genvar b = 0; b < 8; b++) begin : g_status
    cell_sync u_sync (
      .clk   (jtag_tck),
      .rst_n (jtag_trst_n),
      .d     (mbist_status[b]),
      .q     (status_sync[b])
    );
  end

  // Done takes one stage more than the other bits, which are held while it reads 1. A
  // capture with done set then shows the bits as synchronised when done rose, and a fall
  // of done (core reset, new test) never shows beside bits that have already changed.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_done <= 1'b0;
      status_held <= 7'd0;
    end else begin
      status_done <= status_sync[1];
      if (!status_done) begin
        status_held <= {status_sync[7:2], status_sync[0]};
      end
    end
  end

  assign status = {status_held[6:1], status_done, status_held[0]};

  // data registers share one shift register; its length follows the instruction
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= 32'd0;
      mbist_run <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          mbist_run <= 1'b0;
        end
        CAPTURE_DR: begin
          case (instruction)
            INSTRUCTION_IDCODE: data_shift <= IDCODE;
            INSTRUCTION_MBIST_CTRL: data_shift <= {31'd0, mbist_run};
            INSTRUCTION_MBIST_STATUS: data_shift <= {24'd0, status};
            default: data_shift <= 32'd0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            INSTRUCTION_IDCODE: data_shift <= {jtag_tdi, data_shift[31:1]};
            INSTRUCTION_MBIST_STATUS: data_shift <= {24'd0, jtag_tdi, data_shift[7:1]};
            default: data_shift <= {31'd0, jtag_tdi};
          endcase
        end
        UPDATE_DR: begin
          if (instruction == INSTRUCTION_MBIST_CTRL) begin
            mbist_run <= data_shift[0];
          end
        end
        default: ;
      endcase
    end
  end

  // output on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: jtag_tdo <= instruction_shift[0];
        SHIFT_DR: jtag_tdo <= data_shift[0];
        default: jtag_tdo <= 1'b0;
      endcase
    end
  end

endmodule
