module top_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the TAP, jtag_tck domain
  input  logic        tap_run,
  output logic [7:0]  status,

  // core hold
  output logic        active,
  input  logic        timing_stopped,
  input  logic        merge_idle,

  // partition engines
  output logic [3:0]  rx_start,
  input  logic [3:0]  rx_busy,
  input  logic [3:0]  rx_done,
  input  logic [3:0]  rx_fail,

  // readout buffer test ports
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

  // cycles without a period before the receivers count as drained
  localparam logic [7:0] DRAIN_CYCLES = 8'd128;
  // cycles for a start or stop to reach every engine and its status to return
  localparam logic [7:0] SETTLE_CYCLES = 8'd16;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    TEST,
    CLOSE
  } state_t;

  state_t      state;
  logic        run_level;
  logic        run_last;
  logic        request;
  logic [7:0]  count;
  logic        start;
  logic        completed;
  logic        done;
  logic [1:0]  done_settle;
  logic [4:0]  fault;

  logic [3:0]  engine_busy_rx;
  logic [3:0]  engine_done_rx;
  logic [3:0]  engine_fail_rx;
  logic        engine_busy;
  logic        engine_done;
  logic        engine_fail;
  logic [4:0]  all_busy;
  logic [4:0]  all_done;

  // The synchroniser resets to 1, so a RUN already set across a core reset does not
  // count as a new rise.
  cell_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_run),
    .q     (run_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b1;
    end else begin
      run_last <= run_level;
    end
  end

  assign request = run_level & !run_last;

  // engine status from the partition pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_rx <= 4'd0;
      engine_done_rx <= 4'd0;
      engine_fail_rx <= 4'd0;
    end else begin
      engine_busy_rx <= rx_busy;
      engine_done_rx <= rx_done;
      engine_fail_rx <= rx_fail;
    end
  end

  assign all_busy = {engine_busy, engine_busy_rx};
  assign all_done = {engine_done, engine_done_rx};

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 8'd0;
      start <= 1'b0;
      completed <= 1'b0;
      done <= 1'b0;
      fault <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= HOLD;
            count <= 8'd0;
            completed <= 1'b0;
            done <= 1'b0;
            fault <= 5'd0;
          end
        end

        // wait for a stopped timing generator, drained receivers and an idle merger
        HOLD: begin
          if (!run_level) begin
            state <= IDLE;
          end else if (!timing_stopped) begin
            count <= 8'd0;
          end else if (count != DRAIN_CYCLES) begin
            count <= count + 8'd1;
          end else if (merge_idle) begin
            state <= TEST;
            count <= 8'd0;
            start <= 1'b1;
          end
        end

        TEST: begin
          if (count != SETTLE_CYCLES) begin
            count <= count + 8'd1;
          end
          if (!run_level) begin
            state <= CLOSE;
            count <= 8'd0;
            start <= 1'b0;
          end else if (count == SETTLE_CYCLES && all_busy == 5'd0 && all_done == 5'h1F) begin
            state <= CLOSE;
            count <= 8'd0;
            start <= 1'b0;
            completed <= 1'b1;
            fault <= {engine_fail, engine_fail_rx};
          end
        end

        // faults settle well before done, so done reads 1 only with stable bits
        CLOSE: begin
          if (count != SETTLE_CYCLES) begin
            count <= count + 8'd1;
          end else if (all_busy == 5'd0) begin
            state <= IDLE;
            done <= completed;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = (state != IDLE);

  // one start register per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_start <= 4'd0;
    end else begin
      rx_start <= {4{start}};
    end
  end

  // engine of the readout buffers
  rx_mbist u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .busy            (engine_busy),
    .done            (engine_done),
    .fail            (engine_fail),
    .bist_request    (bist_request),
    .bist_ready_0    (bist_ready_0),
    .bist_ready_1    (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (read_data_0),
    .read_data_1     (read_data_1)
  );

  // The status done bit rises two edges after busy and passed take their final values.
  // Each status wire into jtag_tck is bounded at one clk period, so done then reaches its
  // synchroniser at least a period after the other bits, whatever the skew between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_settle <= 2'd0;
    end else begin
      done_settle <= {done_settle[0], done};
    end
  end

  // status leaves through synchronisers, so it comes straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else begin
      status <= {fault, done & (fault == 5'd0), done & (done_settle == 2'b11), active};
    end
  end

endmodule
