`timescale 1ns/1ps

module merge_tb;

  localparam real PERIOD = 6.667;
  localparam int CYCLES = 300000;
  localparam int DIRECTED = 3000;
  localparam int INJECT_CYCLE = 100;

  typedef struct packed {
    logic [3:0]       prof_rd_valid;
    logic [3:0][7:0]  prof_rd_bin;
    logic [63:0]      m_axis_tdata;
    logic             m_axis_tvalid;
    logic             m_axis_tlast;
    logic [3:0]       m_axis_tuser;
    logic             bist_ready_0;
    logic             bist_ready_1;
    logic [63:0]      read_data_0;
    logic [63:0]      read_data_1;
    logic             idle;
    logic [15:0]      profile_drops;
    logic [15:0]      result_drops;
    logic             dropped;
  } outputs_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [3:0]       pip_valid = '0;
  logic [3:0][39:0] pip_i = '0;
  logic [3:0][39:0] pip_q = '0;
  logic [3:0]       prof_done = '0;
  logic [3:0]       prof_rd_ready = '0;
  logic [3:0]       prof_data_valid = '0;
  logic [3:0][63:0] prof_data = '0;
  logic             m_axis_tready = 1'b1;
  logic             bist_request = 1'b0;
  logic             bist_read = 1'b0;
  logic             bist_write = 1'b0;
  logic [7:0]       bist_address = '0;
  logic [63:0]      bist_write_data = '0;
  logic [63:0]      inject_mask = '0;
  logic [3:0][63:0] dut_prof_data;
  outputs_t         reference;
  outputs_t         gated;

  always #(PERIOD / 2) clk = !clk;

  always_comb begin
    for (int r = 0; r < 4; r++) dut_prof_data[r] = prof_data[r] ^ inject_mask;
  end

  top_merge_2_1 reference_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .pip_valid       (pip_valid),
    .pip_i           (pip_i),
    .pip_q           (pip_q),
    .prof_done       (prof_done),
    .prof_rd_valid   (reference.prof_rd_valid),
    .prof_rd_bin     (reference.prof_rd_bin),
    .prof_rd_ready   (prof_rd_ready),
    .prof_data_valid (prof_data_valid),
    .prof_data       (prof_data),
    .m_axis_tdata    (reference.m_axis_tdata),
    .m_axis_tvalid   (reference.m_axis_tvalid),
    .m_axis_tlast    (reference.m_axis_tlast),
    .m_axis_tuser    (reference.m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .bist_request    (bist_request),
    .bist_ready_0    (reference.bist_ready_0),
    .bist_ready_1    (reference.bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (reference.read_data_0),
    .read_data_1     (reference.read_data_1),
    .idle            (reference.idle),
    .profile_drops   (reference.profile_drops),
    .result_drops    (reference.result_drops),
    .dropped         (reference.dropped)
  );

  top_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .pip_valid       (pip_valid),
    .pip_i           (pip_i),
    .pip_q           (pip_q),
    .prof_done       (prof_done),
    .prof_rd_valid   (gated.prof_rd_valid),
    .prof_rd_bin     (gated.prof_rd_bin),
    .prof_rd_ready   (prof_rd_ready),
    .prof_data_valid (prof_data_valid),
    .prof_data       (dut_prof_data),
    .m_axis_tdata    (gated.m_axis_tdata),
    .m_axis_tvalid   (gated.m_axis_tvalid),
    .m_axis_tlast    (gated.m_axis_tlast),
    .m_axis_tuser    (gated.m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .bist_request    (bist_request),
    .bist_ready_0    (gated.bist_ready_0),
    .bist_ready_1    (gated.bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (gated.read_data_0),
    .read_data_1     (gated.read_data_1),
    .idle            (gated.idle),
    .profile_drops   (gated.profile_drops),
    .result_drops    (gated.result_drops),
    .dropped         (gated.dropped)
  );

  // results and coverage
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int resets = 0;
  int resets_seen = 0;
  int buffer_reads [2] = '{0, 0};
  int profile_packets = 0;
  int result_packets = 0;
  int abandons = 0;
  int profile_drop_events = 0;
  int result_drop_events = 0;
  int bist_reads = 0;
  int gated_off = 0;
  int scan_cycles = 0;
  int test_cycles = 0;

  // partition model, answering requests in order with ready first and the word three cycles later
  int          requests [4][$];
  int          request_cycle [4][$];
  logic [3:0]  word_valid [3];
  logic [63:0] word_data [3][4];
  int          serve_rate = 1;
  int          generation = 0;

  // stimulus state
  int segment_left = 0;
  int done_rate = 4000;
  int pip_rate = 400;
  int ready_mode = 0;
  int stall_left = 0;
  int bist_state = 0;
  int bist_left = 0;
  int bist_wait = 0;
  int scan_left = 0;
  int test_left = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic compare_outputs();
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: new %h", cycle, gated);
        $display("                  release 2.1 %h", reference);
      end
    end
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (reference_unit.buffer_read[b] === 1'b1) buffer_reads[b]++;
      end
      if (reference.m_axis_tvalid === 1'b1 && m_axis_tready && reference.m_axis_tlast === 1'b1) begin
        if (reference.m_axis_tuser[2]) profile_packets++;
        else result_packets++;
      end
      if (reference_unit.abandon === 1'b1) abandons++;
      if (reference_unit.drops_counted != 3'd0) profile_drop_events++;
      if (reference_unit.result_drop === 1'b1) result_drop_events++;
      if (reference_unit.buffer_clock_enable === 1'b0) gated_off++;
      if (scan_en) scan_cycles++;
      if (test_mode) test_cycles++;
    end
    compared++;
  endtask

  task automatic clear_partitions();
    for (int r = 0; r < 4; r++) begin
      requests[r].delete();
      request_cycle[r].delete();
    end
    for (int s = 0; s < 3; s++) word_valid[s] = 4'd0;
  endtask

  task automatic next_partitions(input logic directed);
    for (int r = 0; r < 4; r++) begin
      if (reference.prof_rd_valid[r] === 1'b1) begin
        requests[r].push_back(int'(reference.prof_rd_bin[r]));
        request_cycle[r].push_back(cycle);
      end
    end

    // words three cycles after their ready
    prof_data_valid = word_valid[2];
    for (int r = 0; r < 4; r++) prof_data[r] = word_data[2][r];
    word_valid[2] = word_valid[1];
    word_valid[1] = word_valid[0];
    word_data[2] = word_data[1];
    word_data[1] = word_data[0];

    for (int r = 0; r < 4; r++) begin
      prof_rd_ready[r] = 1'b0;
      word_valid[0][r] = 1'b0;
      word_data[0][r] = {$urandom, $urandom};
      if (requests[r].size() != 0 && request_cycle[r][0] < cycle
          && (directed || $urandom % serve_rate == 0)) begin
        prof_rd_ready[r] = 1'b1;
        word_valid[0][r] = 1'b1;
        word_data[0][r] = {8'(r), 8'(generation), 8'(requests[r][0]), 8'($urandom), $urandom};
        void'(requests[r].pop_front());
        void'(request_cycle[r].pop_front());
      end
    end
  endtask

  task automatic new_segment();
    segment_left = random_range(2000, 20000);
    case (random_range(0, 3))
      0: done_rate = random_range(2000, 6000);
      1: done_rate = random_range(200, 1500);
      2: done_rate = random_range(40, 200);
      default: done_rate = 1000000;
    endcase
    pip_rate = (random_range(0, 3) == 0) ? random_range(1, 8) : random_range(50, 1000);
    ready_mode = random_range(0, 3);
    serve_rate = random_range(1, 3);
  endtask

  task automatic next_stream(input logic directed);
    if (directed) begin
      m_axis_tready = 1'b1;
      return;
    end
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom % 2;
      2: m_axis_tready = ($urandom % 8 != 0);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
          if ($urandom % 300 == 0) stall_left = random_range(10, 2000);
        end
      end
    endcase
  endtask

  // memory test of both buffers while the merger is idle
  task automatic next_bist(input logic directed);
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_address = 8'($urandom);
    bist_write_data = {$urandom, $urandom};
    case (bist_state)
      0: begin
        if (!directed && reference.idle === 1'b1 && $urandom % 15000 == 0) begin
          bist_request = 1'b1;
          bist_state = 1;
          bist_wait = 0;
        end
      end
      1: begin
        bist_wait++;
        if (reference.bist_ready_0 === 1'b1 && reference.bist_ready_1 === 1'b1) begin
          bist_state = 2;
          bist_left = random_range(20, 400);
        end else if (bist_wait > 20) begin
          bist_request = 1'b0;
          bist_state = 3;
        end
      end
      2: begin
        case ($urandom % 4)
          0: bist_write = 1'b1;
          1, 2: bist_read = 1'b1;
          default: ;
        endcase
        if (bist_read) bist_reads++;
        bist_left--;
        if (bist_left == 0) begin
          bist_request = 1'b0;
          bist_state = 3;
        end
      end
      default: begin
        if (reference.bist_ready_0 !== 1'b1 && reference.bist_ready_1 !== 1'b1) bist_state = 0;
      end
    endcase
  endtask

  task automatic next_inputs(input logic directed);
    if (!directed) begin
      if (segment_left == 0) new_segment();
      segment_left--;
    end

    next_partitions(directed);
    next_stream(directed);
    next_bist(directed);

    // finished profiles, none while the buffers are under test
    for (int r = 0; r < 4; r++) begin
      prof_done[r] = 1'b0;
      if (directed) begin
        prof_done[r] = (cycle == 50 && r == 0);
      end else if (bist_state == 0 && $urandom % done_rate == 0) begin
        prof_done[r] = 1'b1;
        generation++;
      end
    end

    // period results
    for (int r = 0; r < 4; r++) begin
      pip_valid[r] = directed ? (cycle % 700 == 100 + 10 * r) : ($urandom % pip_rate == 0);
      pip_i[r] = {8'($urandom), $urandom};
      pip_q[r] = {8'($urandom), $urandom};
    end

    // scan_en and test_mode held for a stretch now and then
    if (scan_left > 0) begin
      scan_left--;
    end else begin
      scan_en = 1'b0;
      if (!directed && $urandom % 30000 == 0) begin
        scan_left = random_range(10, 500);
        scan_en = 1'b1;
      end
    end
    if (test_left > 0) begin
      test_left--;
    end else begin
      test_mode = 1'b0;
      if (!directed && $urandom % 30000 == 0) begin
        test_left = random_range(10, 500);
        test_mode = 1'b1;
      end
    end

    inject_mask = 64'd0;
  endtask

  // asynchronous resets in mid-run, off both clock edges
  initial begin
    int hold;

    // The power-up reset falls after time zero, because in two states a register behind a
    // closed gate is reset only by the edge.
    #(PERIOD / 8) rst_n = 1'b0;
    repeat (3) @(negedge clk);
    #1 rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      repeat (random_range(30000, 45000)) @(posedge clk);
      #(0.2 + 0.9 * random_range(0, 6));
      rst_n = 1'b0;
      resets++;
      hold = random_range(0, 4);
      repeat (hold) @(posedge clk);
      @(negedge clk);
      #1 rst_n = 1'b1;
    end
  end

  initial begin
    int seed;
    logic inject;
    bit injected;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    injected = 1'b0;
    clear_partitions();

    while (cycle < CYCLES) begin
      @(negedge clk);
      compare_outputs();

      // a reset loses the requests in flight
      if (resets != resets_seen) begin
        resets_seen = resets;
        clear_partitions();
        bist_request = 1'b0;
        bist_state = 0;
      end

      next_inputs(cycle < DIRECTED);

      // one flipped bit of a copied word into the new unit only
      if (inject && !injected && cycle >= INJECT_CYCLE && prof_data_valid[0]) begin
        inject_mask = 64'h1;
        injected = 1'b1;
      end

      cycle++;
    end

    $display("%0d cycles compared, %0d resets, %0d mismatches", compared, resets, mismatches);
    $display("buffer reads %0d/%0d, %0d profile packets, %0d result packets, %0d copies abandoned",
             buffer_reads[0], buffer_reads[1], profile_packets, result_packets, abandons);
    $display("%0d profile drop events, %0d result drops, %0d memory test reads", profile_drop_events,
             result_drop_events, bist_reads);
    $display("%0d cycles with the buffer clock gated off, %0d in scan mode, %0d in test mode", gated_off,
             scan_cycles, test_cycles);

    if (mismatches != 0) begin
      $display("UNIT FAIL %0d mismatches in %0d cycles", mismatches, compared);
      $fatal(1, "merger outputs differ from release 2.1");
    end else if (buffer_reads[0] == 0 || buffer_reads[1] == 0 || profile_packets == 0 || result_packets == 0
                 || abandons == 0 || profile_drop_events == 0 || result_drop_events == 0 || bist_reads == 0
                 || gated_off == 0 || scan_cycles == 0 || test_cycles == 0 || resets == 0) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "merger stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
