module rx_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // decimated stream from the halfband
  input  logic [8:0]  flags,
  input  logic [17:0] sample_i,
  input  logic [17:0] sample_q,

  // profile readout pins
  input  logic        prof_rd_valid,
  input  logic [7:0]  prof_rd_bin,
  output logic        prof_rd_ready,
  output logic        prof_data_valid,
  output logic [63:0] prof_data,
  output logic        prof_done,
  output logic        prof_done_half,

  // memory test
  input  logic        clear,
  input  logic        bist_request,
  output logic        bist_ready_even,
  output logic        bist_ready_odd,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] read_data_even,
  output logic [63:0] read_data_odd
);

  localparam int WINDOW_START = 1;
  localparam int PERIOD_END = 3;
  localparam int RUN_FIRST = 4;
  localparam int RUN_LAST = 5;
  localparam int HALF = 6;
  localparam int DECIMATE = 7;
  localparam int ENABLE = 8;

  logic        gclk;
  logic        readout_clock;
  logic        clock_enable;
  logic        active;

  // input decode
  logic        sample_valid;
  logic [8:0]  bin_index;
  logic [8:0]  bin_next;
  logic [8:0]  bin_counter;
  logic        run_done;

  // first stage
  logic        first_valid;
  logic [7:0]  first_bin;
  logic        first_half;
  logic        first_repeat;
  logic [17:0] first_i;
  logic [17:0] first_q;
  logic        first_done;
  logic        first_done_half;
  logic [8:0]  bin_count [2];

  // read to write pipeline
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_odd;
  logic [7:0]  pipe_address [3];
  logic [2:0]  pipe_repeat;
  logic [17:0] pipe_i [3];
  logic [17:0] pipe_q [3];
  logic [3:0]  pipe_done;
  logic [3:0]  pipe_done_half;

  // memory ports
  logic        read_even;
  logic        write_even;
  logic [7:0]  address_even;
  logic        read_odd;
  logic        write_odd;
  logic [7:0]  address_odd;
  logic [63:0] write_data;
  logic [63:0] stored;

  // readout queue
  logic        request_valid;
  logic [7:0]  request_bin;
  logic [7:0]  queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [7:0]  head_bin;
  logic        head_valid;
  logic        readout_half;
  logic        readout_half_now;
  logic [2:0]  readout_valid;
  logic [2:0]  readout_odd;
  logic [2:0]  readout_zero;

  // arbitration
  logic        accumulate_read_even;
  logic        accumulate_read_odd;
  logic        accumulate_write_even;
  logic        accumulate_write_odd;
  logic        serve;

  // readout request pins, free running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_bin <= 8'd0;
    end else begin
      request_valid <= prof_rd_valid;
      request_bin <= prof_rd_bin;
    end
  end

  // clock runs for enabled samples, requests, a clear and until every stage is empty
  assign active = first_valid | first_done | (|pipe_valid) | (|pipe_done) | (|readout_valid)
                | read_even | write_even | read_odd | write_odd
                | prof_rd_ready | prof_data_valid | prof_done | (queue_count != 4'd0);
  assign clock_enable = flags[ENABLE] | request_valid | clear | active;

  cell_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // bin within the window
  assign sample_valid = flags[DECIMATE] & flags[ENABLE];
  assign bin_index = flags[WINDOW_START] ? 9'd0 : bin_counter;
  assign bin_next = bin_index[8] ? bin_index : bin_index + 9'd1;
  assign run_done = flags[ENABLE] & flags[PERIOD_END] & flags[RUN_LAST];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_counter <= 9'd0;
      first_valid <= 1'b0;
      first_done <= 1'b0;
      first_done_half <= 1'b0;
    end else begin
      if (sample_valid) begin
        bin_counter <= bin_next;
      end
      first_valid <= sample_valid & !bin_index[8];
      first_done <= run_done;
      first_done_half <= flags[HALF];
    end
  end

  always_ff @(posedge gclk) begin
    first_bin <= bin_index[7:0];
    first_half <= flags[HALF];
    first_repeat <= flags[RUN_FIRST];
    first_i <= sample_i;
    first_q <= sample_q;
  end

  // arbitration: the read of a sample, then its write three cycles later, then readout
  assign accumulate_read_even = first_valid & !first_bin[0];
  assign accumulate_read_odd = first_valid & first_bin[0];
  assign accumulate_write_even = pipe_valid[2] & !pipe_odd[2];
  assign accumulate_write_odd = pipe_valid[2] & pipe_odd[2];

  assign head_valid = queue_count != 4'd0;
  assign head_bin = queue[queue_head];
  assign serve = head_valid & (head_bin[0] ? !(accumulate_read_odd | accumulate_write_odd)
                                           : !(accumulate_read_even | accumulate_write_even));

  // samples of one memory are four cycles apart, so a read never meets a write
  read_apart_from_write_even: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) accumulate_read_even |-> !accumulate_write_even
  );

  read_apart_from_write_odd: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) accumulate_read_odd |-> !accumulate_write_odd
  );

  // a request served with prof_done already reads the finished half
  assign readout_half_now = pipe_done[3] ? pipe_done_half[3] : readout_half;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= 1'b0;
      write_even <= 1'b0;
      read_odd <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      read_even <= accumulate_read_even | (serve & !head_bin[0]);
      write_even <= accumulate_write_even;
      read_odd <= accumulate_read_odd | (serve & head_bin[0]);
      write_odd <= accumulate_write_odd;
    end
  end

  always_ff @(posedge gclk) begin
    if (accumulate_read_even) begin
      address_even <= {first_half, first_bin[7:1]};
    end else if (accumulate_write_even) begin
      address_even <= pipe_address[2];
    end else begin
      address_even <= {readout_half_now, head_bin[7:1]};
    end
    if (accumulate_read_odd) begin
      address_odd <= {first_half, first_bin[7:1]};
    end else if (accumulate_write_odd) begin
      address_odd <= pipe_address[2];
    end else begin
      address_odd <= {readout_half_now, head_bin[7:1]};
    end
  end

  // read, wait for the data, add
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      pipe_done <= 4'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], first_valid};
      pipe_done <= {pipe_done[2:0], first_done};
    end
  end

  always_ff @(posedge gclk) begin
    pipe_odd <= {pipe_odd[1:0], first_bin[0]};
    pipe_address[0] <= {first_half, first_bin[7:1]};
    pipe_address[1] <= pipe_address[0];
    pipe_address[2] <= pipe_address[1];
    pipe_repeat <= {pipe_repeat[1:0], first_repeat};
    pipe_i[0] <= first_i;
    pipe_i[1] <= pipe_i[0];
    pipe_i[2] <= pipe_i[1];
    pipe_q[0] <= first_q;
    pipe_q[1] <= pipe_q[0];
    pipe_q[2] <= pipe_q[1];
    pipe_done_half <= {pipe_done_half[2:0], first_done_half};
  end

  // A half's bin count follows the first repetition's writes, not its reads, because
  // readout goes on reading the half until prof_done of the run before.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count[0] <= 9'd0;
      bin_count[1] <= 9'd0;
    end else if (clear) begin
      bin_count[0] <= 9'd0;
      bin_count[1] <= 9'd0;
    end else if (pipe_valid[2] && pipe_repeat[2]) begin
      bin_count[pipe_address[2][7]] <= {1'b0, pipe_address[2][6:0], pipe_odd[2]} + 9'd1;
    end
  end

  // the first repetition of a run writes the sample, later ones add to the stored sum
  assign stored = pipe_repeat[2] ? 64'd0 : (pipe_odd[2] ? read_data_odd : read_data_even);

  always_ff @(posedge gclk) begin
    write_data[31:0] <= stored[31:0] + 32'(signed'(pipe_i[2]));
    write_data[63:32] <= stored[63:32] + 32'(signed'(pipe_q[2]));
  end

  // run finished once its last cycle has passed the write stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prof_done <= 1'b0;
      prof_done_half <= 1'b0;
      readout_half <= 1'b0;
    end else begin
      prof_done <= pipe_done[3];
      if (pipe_done[3]) begin
        prof_done_half <= pipe_done_half[3];
        readout_half <= pipe_done_half[3];
      end
    end
  end

  // readout queue
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (request_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (serve) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(request_valid) - 4'(serve);
    end
  end

  always_ff @(posedge gclk) begin
    if (request_valid) begin
      queue[queue_tail] <= request_bin;
    end
  end

  // readout data, three cycles after the service
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_ready <= 1'b0;
      readout_valid <= 3'd0;
      prof_data_valid <= 1'b0;
    end else begin
      prof_rd_ready <= serve;
      readout_valid <= {readout_valid[1:0], serve};
      prof_data_valid <= readout_valid[2];
    end
  end

  always_ff @(posedge gclk) begin
    readout_odd <= {readout_odd[1:0], head_bin[0]};
    readout_zero <= {readout_zero[1:0], {1'b0, head_bin} >= bin_count[readout_half_now]};
  end

  // taken from clk with clock_enable in its enable, as no gate may follow another
  cell_clock_gate u_readout_gate (
    .clk     (clk),
    .enable  (clock_enable & readout_valid[2]),
    .scan_en (scan_en),
    .gclk    (readout_clock)
  );

  always_ff @(posedge readout_clock) begin
    if (readout_zero[2]) begin
      prof_data <= 64'd0;
    end else if (readout_odd[2]) begin
      prof_data <= read_data_odd;
    end else begin
      prof_data <= read_data_even;
    end
  end

  // profile memories
  sram_256x64 u_ram_even (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ungated_clk     (clk),
    .clk_enable      (1'b1),
    .read            (read_even),
    .write           (write_even),
    .address         (address_even),
    .write_data      (write_data),
    .read_data       (read_data_even),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_even),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_256x64 u_ram_odd (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ungated_clk     (clk),
    .clk_enable      (1'b1),
    .read            (read_odd),
    .write           (write_odd),
    .address         (address_odd),
    .write_data      (write_data),
    .read_data       (read_data_odd),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_odd),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

endmodule
