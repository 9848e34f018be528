module rx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,

  // test ports of both memories
  output logic        bist_request,
  input  logic        bist_ready_0,
  input  logic        bist_ready_1,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_write_data,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1
);

  localparam logic [63:0] CHECKERBOARD = {32{2'b01}};

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  logic        start_pin;
  logic        gclk;
  logic        clock_enable;

  state_t      state;
  logic        armed;
  logic        background;
  logic [2:0]  element;
  logic        operation;
  logic [7:0]  count;
  logic        completed;
  logic        fault;

  logic [2:0]  check;
  logic [2:0]  expect_high;
  logic [2:0]  expect_checkerboard;

  logic        element_read;
  logic        element_value;
  logic        element_last;
  logic        descending;
  logic [63:0] pattern;
  logic [63:0] expected;
  logic        mismatch;

  // start from the pin, free running
  // it resets to 1 so that a start held high through a reset is not taken as a new rise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b1;
    end else begin
      start_pin <= start;
    end
  end

  // engine clock runs while a test is in progress or the start level moves
  assign clock_enable = busy | (start_pin == armed);

  cell_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // march c- step decode
  always_comb begin
    element_read = (element != 3'd0) && !operation;
    element_last = (element == 3'd0) || (element == 3'd5) || operation;
    descending = (element == 3'd3) || (element == 3'd4);
    case (element)
      3'd1: element_value = operation;
      3'd2: element_value = !operation;
      3'd3: element_value = operation;
      3'd4: element_value = !operation;
      default: element_value = 1'b0;
    endcase
  end

  assign pattern = background ? CHECKERBOARD : 64'd0;

  // sequencing
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_request <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_write_data <= 64'd0;
      background <= 1'b0;
      element <= 3'd0;
      operation <= 1'b0;
      count <= 8'd0;
      completed <= 1'b0;
    end else begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      if (!start_pin) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_pin && armed) begin
            state <= ENTER;
            armed <= 1'b0;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            bist_request <= 1'b1;
            background <= 1'b0;
            element <= 3'd0;
            operation <= 1'b0;
            count <= 8'd0;
            completed <= 1'b0;
          end
        end

        ENTER: begin
          if (!start_pin) begin
            state <= LEAVE;
            bist_request <= 1'b0;
          end else if (bist_ready_0 && bist_ready_1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!start_pin) begin
            state <= LEAVE;
            bist_request <= 1'b0;
          end else begin
            bist_read <= element_read;
            bist_write <= !element_read;
            bist_address <= descending ? ~count : count;
            bist_write_data <= element_value ? ~pattern : pattern;
            if (element_last) begin
              operation <= 1'b0;
              count <= count + 8'd1;
              if (count == 8'd255) begin
                if (element == 3'd5) begin
                  element <= 3'd0;
                  background <= 1'b1;
                  if (background) begin
                    state <= DRAIN;
                  end
                end else begin
                  element <= element + 3'd1;
                end
              end
            end else begin
              operation <= 1'b1;
            end
          end
        end

        DRAIN: begin
          if (!start_pin) begin
            state <= LEAVE;
            bist_request <= 1'b0;
          end else if (check == 3'd0) begin
            state <= LEAVE;
            bist_request <= 1'b0;
            completed <= 1'b1;
          end
        end

        LEAVE: begin
          if (!bist_ready_0 && !bist_ready_1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= completed;
            fail <= completed & fault;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read check, two cycles behind the command
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 3'd0;
      expect_high <= 3'd0;
      expect_checkerboard <= 3'd0;
      fault <= 1'b0;
    end else begin
      check <= {check[1:0], (state == MARCH) && start_pin && element_read};
      expect_high <= {expect_high[1:0], element_value};
      expect_checkerboard <= {expect_checkerboard[1:0], background};
      if (state == IDLE) begin
        fault <= 1'b0;
      end else if (check[2] && mismatch) begin
        fault <= 1'b1;
      end
    end
  end

  assign expected = (expect_checkerboard[2] ? CHECKERBOARD : 64'd0) ^ {64{expect_high[2]}};
  assign mismatch = (read_data_0 != expected) || (read_data_1 != expected);

endmodule
