`timescale 1ns/1ps

module merge_tb;

  localparam real PERIOD = 6.667;
  localparam int CYCLES = 600000;
  localparam int INJECT_CYCLE = 100;
  localparam int FIFO_DEPTH = 32;

  // stall case: receiver 0 alone, P 1596, N 1
  localparam int CASE_PERIOD = 1596;
  localparam int CASE_DONE = 100;
  localparam int CASE_RESULT = 140;
  localparam int CASE_READY = 2000;
  localparam int CASE_CYCLES = 2600;

  // four receivers at the least N P of the run rule, 23 x 64 >= 1,280 + 8 x 23
  localparam int RATE_PERIOD = 64;
  localparam int RATE_REPEAT = 23;
  localparam int RATE_RUNS = 8;
  localparam int RATE_START = 16;
  localparam int RATE_BEATS = 1280 + 8 * RATE_REPEAT;

  localparam int EPOCH_LEAST = 25000;
  localparam int EPOCH_MOST = 45000;
  localparam int DRAIN_LIMIT = 20000;

  typedef enum int {
    CASE,
    RATE,
    RANDOM,
    FINISHED
  } phase_t;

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

  typedef struct {
    logic [79:0] data;
    logic        mark;
    logic [1:0]  receiver;
  } result_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             compare_epoch = 1'b0;
  logic             reference_rst_n;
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

  // release 2.1 runs only in the epochs without results, and is held in reset in the others
  assign reference_rst_n = rst_n & compare_epoch;

  top_merge_2_1 reference_unit (
    .clk             (clk),
    .rst_n           (reference_rst_n),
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
  int failures = 0;
  int compared = 0;
  int mismatches = 0;
  int checked = 0;
  int resets = 0;
  int resets_seen = 0;
  int buffer_reads [2] = '{0, 0};
  int profile_packets = 0;
  int result_packets = 0;
  int abandons = 0;
  int profile_drop_events = 0;
  int result_drop_events = 0;
  int results_ahead = 0;
  int drains = 0;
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

  // phases and stimulus state
  phase_t phase = CASE;
  int     phase_cycle = 0;
  bit     reset_request = 1'b0;
  bit     next_compare = 1'b0;
  bit     draining = 1'b0;
  int     quiet_cycles = 0;
  int     drain_left = 0;
  int     epoch_left = 0;
  bit     epoch_drain = 1'b0;
  bit     epoch_drained = 1'b0;
  int     segment_left = 0;
  int     done_rate = 4000;
  int     pip_rate = 400;
  int     ready_mode = 0;
  int     stall_left = 0;
  int     bist_state = 0;
  int     bist_left = 0;
  int     bist_wait = 0;
  int     scan_left = 0;
  int     test_left = 0;

  // result path as the ports show it: slots, the FIFO, marks and drops
  logic [3:0]       slot_valid = '0;
  logic [3:0][79:0] slot_data = '0;
  result_t          fifo [$];
  logic [3:0]       result_mark = '0;
  int               result_drops = 0;
  bit               result_dropped = 1'b0;

  // profiles: the partition counts finished ones, the stream shows which were dropped
  int profile_index [4] = '{0, 0, 0, 0};
  int reset_index [4] = '{0, 0, 0, 0};
  int delivered_index [4] = '{0, 0, 0, 0};
  int profiles_skipped = 0;

  // port state
  bit         packet_open = 1'b0;
  int         packet_beat = 0;
  logic [3:0] packet_user = '0;
  int         packet_index = 0;
  outputs_t   previous;
  logic       ready_before = 1'b0;
  int         scan_beats = 0;

  // packets of the stall case (4 + receiver for a profile), and where each run's profiles
  // ended at the least N P
  int packet_log [$];
  int rate_done [RATE_RUNS];
  int rate_end [RATE_RUNS][4];
  int rate_results = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [63:0] profile_word(input int receiver, input int index, input int bin);
    logic [31:0] mix;
    mix = (32'(receiver) * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA6B) ^ (32'(bin) * 32'hC2B2_AE35);
    return {8'(receiver), 16'(index), 8'(bin), mix};
  endfunction

  function automatic logic [63:0] extend(input logic [39:0] sum);
    return {{24{sum[39]}}, sum};
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 12) $display("cycle %0d (%s): %s", cycle, phase.name(), message);
  endfunction

  // the memories and the registers without reset that reach the outputs start alike in
  // both units at each epoch compared with release 2.1
  task automatic copy_state();
    for (int k = 0; k < 256; k++) begin
      reference_unit.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[k] =
        dut.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[k];
      reference_unit.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[k] =
        dut.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[k];
    end
    reference_unit.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r = dut.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r;
    reference_unit.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r = dut.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r;
    reference_unit.u_buf0.read_data = dut.u_buf0.read_data;
    reference_unit.u_buf1.read_data = dut.u_buf1.read_data;
  endtask

  task automatic clear_models();
    slot_valid = '0;
    fifo.delete();
    result_mark = '0;
    result_drops = 0;
    result_dropped = 1'b0;
    delivered_index = reset_index;
    profiles_skipped = 0;
    packet_open = 1'b0;
    for (int r = 0; r < 4; r++) begin
      requests[r].delete();
      request_cycle[r].delete();
    end
    for (int s = 0; s < 3; s++) word_valid[s] = 4'd0;
  endtask

  // Release 2.1, cycle by cycle, with tdata only under tvalid. scan_en opens the queue's
  // gates, which then store garbage of another layout in each unit, so the stream's data
  // is left out from scan_en until six beats (queue and output register) have passed.
  task automatic compare_outputs();
    outputs_t left;
    outputs_t right;
    left = gated;
    right = reference;
    if (scan_en) begin
      scan_beats = 6;
    end else if (scan_beats > 0 && gated.m_axis_tvalid === 1'b1
                 && (previous.m_axis_tvalid !== 1'b1 || ready_before)) begin
      scan_beats--;
    end
    if ((left.m_axis_tvalid !== 1'b1 && right.m_axis_tvalid !== 1'b1) || scan_beats > 0) begin
      left.m_axis_tdata = '0;
      right.m_axis_tdata = '0;
    end
    if (scan_beats > 0) begin
      {left.m_axis_tlast, left.m_axis_tuser} = '0;
      {right.m_axis_tlast, right.m_axis_tuser} = '0;
    end
    if (left !== right) begin
      mismatches++;
      fail($sformatf("differs from release 2.1\n  new %p\n  2.1 %p", gated, reference));
    end
    compared++;
  endtask

  // a beat that starts a packet; a result waiting in the FIFO must go first
  task automatic start_packet(input int waiting);
    int receiver;
    int index;
    receiver = int'(gated.m_axis_tuser[1:0]);
    packet_user = gated.m_axis_tuser;
    packet_beat = 0;
    packet_open = 1'b1;
    if (gated.m_axis_tlast !== 1'b0) fail("tlast on the first beat of a packet");
    if (gated.m_axis_tuser[2] === 1'b1) begin
      if (waiting != 0)
        fail($sformatf("profile of receiver %0d started at a packet boundary with %0d results waiting", receiver,
                       waiting));
      index = int'(gated.m_axis_tdata[55:40]);
      packet_index = index;
      if (gated.m_axis_tdata !== profile_word(receiver, index, 0)) begin
        fail($sformatf("first beat of a profile of receiver %0d is %h", receiver, gated.m_axis_tdata));
      end else if (index <= delivered_index[receiver] || index > profile_index[receiver]) begin
        fail($sformatf("profile %0d of receiver %0d out of order, last delivered %0d, last finished %0d", index,
                       receiver, delivered_index[receiver], profile_index[receiver]));
      end else begin
        if (gated.m_axis_tuser[3] !== (index != delivered_index[receiver] + 1))
          fail($sformatf("profile %0d of receiver %0d marked %b after profile %0d", index, receiver,
                         gated.m_axis_tuser[3], delivered_index[receiver]));
        profiles_skipped += index - delivered_index[receiver] - 1;
        delivered_index[receiver] = index;
        if (int'(gated.profile_drops) < profiles_skipped)
          fail($sformatf("PROFILE_DROPS %0d with %0d profiles skipped", gated.profile_drops, profiles_skipped));
      end
    end else begin
      if (dut.queue_count != 3'd0) results_ahead++;
      if (fifo.size() == 0) begin
        fail($sformatf("result of receiver %0d when none is due", receiver));
      end else if (gated.m_axis_tdata !== extend(fifo[0].data[39:0])
                   || gated.m_axis_tuser !== {fifo[0].mark, 1'b0, fifo[0].receiver}) begin
        fail($sformatf("result beat 0 %h user %b, expected %h user %b", gated.m_axis_tdata, gated.m_axis_tuser,
                       extend(fifo[0].data[39:0]), {fifo[0].mark, 1'b0, fifo[0].receiver}));
      end
    end
  endtask

  task automatic continue_packet();
    int receiver;
    receiver = int'(packet_user[1:0]);
    packet_beat++;
    if (gated.m_axis_tuser !== packet_user)
      fail($sformatf("tuser changed inside a packet from %b to %b", packet_user, gated.m_axis_tuser));
    if (packet_user[2]) begin
      if (gated.m_axis_tlast !== (packet_beat == 255))
        fail($sformatf("tlast %b at beat %0d of a profile", gated.m_axis_tlast, packet_beat));
      if (gated.m_axis_tdata !== profile_word(receiver, packet_index, packet_beat))
        fail($sformatf("beat %0d of profile %0d of receiver %0d is %h, expected %h", packet_beat, packet_index,
                       receiver, gated.m_axis_tdata, profile_word(receiver, packet_index, packet_beat)));
      if (packet_beat == 255) begin
        packet_open = 1'b0;
        profile_packets++;
        packet_log.push_back(4 + receiver);
        if (phase == RATE) begin
          for (int j = 0; j < RATE_RUNS; j++)
            if (packet_index == reset_index[receiver] + j + 1) rate_end[j][receiver] = phase_cycle + 1;
        end
      end
    end else begin
      if (gated.m_axis_tlast !== 1'b1) fail("no tlast on the second beat of a result");
      if (fifo.size() == 0) begin
        fail("second beat of a result when none is due");
      end else begin
        if (gated.m_axis_tdata !== extend(fifo[0].data[79:40]))
          fail($sformatf("result beat 1 %h, expected %h", gated.m_axis_tdata, extend(fifo[0].data[79:40])));
        void'(fifo.pop_front());
      end
      packet_open = 1'b0;
      result_packets++;
      packet_log.push_back(receiver);
      if (phase == RATE) rate_results++;
    end
  endtask

  // the stream and the result path after each rising edge
  task automatic check_rules();
    int      waiting;
    int      pick;
    bit      full;
    logic    load;
    result_t entry;

    // AXI4-Stream: a beat holds while tready is low
    if (previous.m_axis_tvalid === 1'b1 && !ready_before
        && (gated.m_axis_tvalid !== 1'b1 || gated.m_axis_tdata !== previous.m_axis_tdata
            || gated.m_axis_tlast !== previous.m_axis_tlast || gated.m_axis_tuser !== previous.m_axis_tuser))
      fail("beat changed while tready was low");

    // a new beat in the output register
    full = (fifo.size() == FIFO_DEPTH);
    waiting = fifo.size();
    if (packet_open && !packet_user[2]) waiting--;
    load = previous.m_axis_tvalid !== 1'b1 || ready_before;
    if (load && gated.m_axis_tvalid === 1'b1) begin
      if (packet_open) continue_packet();
      else start_packet(waiting);
    end else if (load && packet_open) begin
      fail("tvalid low inside a packet");
    end else if (load && waiting != 0) begin
      fail($sformatf("stream idle at a packet boundary with %0d results waiting", waiting));
    end

    // results into the FIFO, lowest receiver first; a full FIFO drops and marks
    if (slot_valid != 4'd0) begin
      pick = 0;
      while (!slot_valid[pick]) pick++;
      if (full) begin
        result_mark[pick] = 1'b1;
        result_dropped = 1'b1;
        if (result_drops != 65535) result_drops++;
      end else begin
        entry.data = slot_data[pick];
        entry.mark = result_mark[pick];
        entry.receiver = 2'(pick);
        fifo.push_back(entry);
        result_mark[pick] = 1'b0;
      end
      slot_valid[pick] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      if (pip_valid[r]) begin
        slot_valid[r] = 1'b1;
        slot_data[r] = {pip_q[r], pip_i[r]};
      end
    end

    if (gated.result_drops !== 16'(result_drops))
      fail($sformatf("RESULT_DROPS %0d, expected %0d", gated.result_drops, result_drops));
    if (gated.dropped !== (result_dropped || gated.profile_drops != 16'd0))
      fail($sformatf("DROPPED %b with RESULT_DROPS %0d and PROFILE_DROPS %0d", gated.dropped, gated.result_drops,
                     gated.profile_drops));
    checked++;
  endtask

  task automatic check_cycle();
    if (!rst_n || resets != resets_seen) begin
      resets_seen = resets;
      clear_models();
    end else if (compare_epoch) begin
      compare_outputs();
    end else begin
      check_rules();
    end
    if (compare_epoch && !rst_n) compare_outputs();
    previous = gated;

    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (dut.buffer_read[b] === 1'b1) buffer_reads[b]++;
      end
      if (dut.abandon === 1'b1) abandons++;
      if (dut.drops_counted != 3'd0) profile_drop_events++;
      if (dut.result_drop === 1'b1) result_drop_events++;
      if (dut.buffer_clock_enable === 1'b0) gated_off++;
      if (scan_en) scan_cycles++;
      if (test_mode) test_cycles++;
    end
  endtask

  task automatic next_partitions(input logic directed);
    for (int r = 0; r < 4; r++) begin
      if (gated.prof_rd_valid[r] === 1'b1) begin
        requests[r].push_back(int'(gated.prof_rd_bin[r]));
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

    // a request served with prof_done, or later, reads the newly finished profile
    for (int r = 0; r < 4; r++) begin
      prof_rd_ready[r] = 1'b0;
      word_valid[0][r] = 1'b0;
      word_data[0][r] = {$urandom, $urandom};
      if (requests[r].size() != 0 && request_cycle[r][0] < cycle
          && (directed || $urandom % serve_rate == 0)) begin
        prof_rd_ready[r] = 1'b1;
        word_valid[0][r] = 1'b1;
        word_data[0][r] = profile_word(r, profile_index[r], requests[r][0]);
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

  task automatic next_stream();
    if (phase != RANDOM || draining) begin
      m_axis_tready = !(phase == CASE && phase_cycle < CASE_READY);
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
  task automatic next_bist(input logic allowed);
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_address = 8'($urandom);
    bist_write_data = {$urandom, $urandom};
    case (bist_state)
      0: begin
        if (allowed && gated.idle === 1'b1 && $urandom % 15000 == 0) begin
          bist_request = 1'b1;
          bist_state = 1;
          bist_wait = 0;
        end
      end
      1: begin
        bist_wait++;
        if (gated.bist_ready_0 === 1'b1 && gated.bist_ready_1 === 1'b1) begin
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
        if (bist_left == 0 || !allowed) begin
          bist_request = 1'b0;
          bist_state = 3;
        end
      end
      default: begin
        if (gated.bist_ready_0 !== 1'b1 && gated.bist_ready_1 !== 1'b1) bist_state = 0;
      end
    endcase
  endtask

  // finished profiles and period results of each phase
  task automatic next_events(output logic [3:0] done, output logic [3:0] result);
    int run;
    int t;
    done = '0;
    result = '0;
    case (phase)
      CASE: begin
        done[0] = (phase_cycle == CASE_DONE);
        result[0] = (phase_cycle == CASE_RESULT || phase_cycle == CASE_RESULT + CASE_PERIOD);
      end
      RATE: begin
        t = phase_cycle - RATE_START;
        run = t / (RATE_PERIOD * RATE_REPEAT) - 1;
        if (t > 0 && t % (RATE_PERIOD * RATE_REPEAT) == 2 && run >= 0 && run < RATE_RUNS) begin
          done = 4'hF;
          rate_done[run] = phase_cycle;
        end
        t = t - RATE_PERIOD - 40;
        if (t >= 0 && t % RATE_PERIOD == 0 && t / RATE_PERIOD < RATE_RUNS * RATE_REPEAT) result = 4'hF;
      end
      RANDOM: begin
        if (!draining) begin
          for (int r = 0; r < 4; r++) begin
            if (bist_state == 0 && $urandom % done_rate == 0) done[r] = 1'b1;
            if (!compare_epoch && $urandom % pip_rate == 0) result[r] = 1'b1;
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic next_inputs();
    logic [3:0] done;
    logic [3:0] result;
    bit         directed;

    directed = (phase != RANDOM);
    if (phase == RANDOM && !draining) begin
      if (segment_left == 0) new_segment();
      segment_left--;
    end

    // no event while the core is in reset, so that each one is either taken or lost with it
    next_events(done, result);
    if (!rst_n || reset_request) begin
      done = '0;
      result = '0;
    end

    for (int r = 0; r < 4; r++) begin
      prof_done[r] = done[r];
      if (done[r]) profile_index[r]++;
    end
    next_partitions(directed);
    next_stream();
    next_bist(phase == RANDOM && !draining && !reset_request);

    for (int r = 0; r < 4; r++) begin
      pip_valid[r] = result[r];
      pip_i[r] = {8'($urandom), $urandom};
      pip_q[r] = {8'($urandom), $urandom};
    end

    // scan_en and test_mode corrupt the stored data, so they are held only in epochs
    // compared with release 2.1
    if (scan_left > 0) begin
      scan_left--;
    end else begin
      scan_en = 1'b0;
      if (compare_epoch && !draining && $urandom % 30000 == 0) begin
        scan_left = random_range(10, 500);
        scan_en = 1'b1;
      end
    end
    if (test_left > 0) begin
      test_left--;
    end else begin
      test_mode = 1'b0;
      if (compare_epoch && !draining && $urandom % 30000 == 0) begin
        test_left = random_range(10, 500);
        test_mode = 1'b1;
      end
    end

    inject_mask = 64'd0;
  endtask

  // every finished profile and every kept result delivered, and the drop counters agree
  function automatic bit quiet();
    return gated.idle === 1'b1 && fifo.size() == 0 && slot_valid == 4'd0 && !packet_open
           && gated.m_axis_tvalid === 1'b0 && bist_state == 0 && !scan_en && !test_mode;
  endfunction

  task automatic check_drained(input string when);
    drains++;
    for (int r = 0; r < 4; r++) begin
      if (delivered_index[r] != profile_index[r])
        fail($sformatf("%s: receiver %0d delivered profile %0d of %0d", when, r, delivered_index[r],
                       profile_index[r]));
    end
    if (int'(gated.profile_drops) != profiles_skipped)
      fail($sformatf("%s: PROFILE_DROPS %0d, %0d profiles skipped", when, gated.profile_drops, profiles_skipped));
  endtask

  task automatic check_case();
    int expected [3] = '{0, 0, 4};
    string shown;
    shown = "";
    foreach (packet_log[n]) shown = {shown, (packet_log[n] >= 4) ? " profile" : " result"};
    if (packet_log.size() != 3 || packet_log[0] != expected[0] || packet_log[1] != expected[1]
        || packet_log[2] != expected[2])
      fail($sformatf("stall case delivered%s, expected result result profile", shown));
    else
      $display("stall case: result, result, profile");
  endtask

  task automatic check_rate();
    int worst;
    worst = -1000000;
    for (int j = 0; j < RATE_RUNS; j++) begin
      for (int r = 0; r < 4; r++) begin
        if (rate_end[j][r] - rate_done[j] - RATE_BEATS > worst) worst = rate_end[j][r] - rate_done[j] - RATE_BEATS;
        if (rate_end[j][r] == 0 || rate_end[j][r] > rate_done[j] + RATE_BEATS)
          fail($sformatf("run %0d: profile of receiver %0d ended %0d cycles after its prof_done, bound %0d", j, r,
                         rate_end[j][r] - rate_done[j], RATE_BEATS));
      end
    end
    if (rate_results != 4 * RATE_RUNS * RATE_REPEAT)
      fail($sformatf("%0d results delivered at the least N P, expected %0d", rate_results,
                     4 * RATE_RUNS * RATE_REPEAT));
    if (gated.result_drops !== 16'd0 || gated.profile_drops !== 16'd0)
      fail($sformatf("drops at the least N P: %0d results, %0d profiles", gated.result_drops, gated.profile_drops));
    $display("least N P: %0d runs, %0d results, last profile of a run ends %0d cycles after its prof_done at most (1,280 + 8 N = %0d)",
             RATE_RUNS, rate_results, RATE_BEATS + worst, RATE_BEATS);
  endtask

  task automatic next_phase(input phase_t following, input bit compare);
    phase = following;
    phase_cycle = -1;
    next_compare = compare;
    reset_request = 1'b1;
    draining = 1'b0;
    scan_left = 0;
    test_left = 0;
    packet_log.delete();
  endtask

  // directed phases, then random epochs that alternate between release 2.1 and the rules
  task automatic next_step();
    if (reset_request) begin
      phase_cycle = -1;
      return;
    end
    case (phase)
      CASE: begin
        if (phase_cycle == CASE_CYCLES) begin
          check_case();
          if (quiet()) check_drained("after the stall case");
          else fail("stall case not drained");
          next_phase(RATE, 1'b0);
        end
      end
      RATE: begin
        if (phase_cycle > RATE_START + RATE_PERIOD * RATE_REPEAT * RATE_RUNS + 3000) begin
          check_rate();
          if (quiet()) check_drained("after the least N P");
          else fail("least N P not drained");
          next_phase(RANDOM, 1'b1);
          epoch_left = random_range(EPOCH_LEAST, EPOCH_MOST);
        end
      end
      RANDOM: begin
        if (draining) begin
          quiet_cycles = quiet() ? quiet_cycles + 1 : 0;
          drain_left--;
          if (quiet_cycles == 50 || drain_left == 0) begin
            if (quiet_cycles == 50) check_drained("at the end of an epoch");
            else fail("epoch not drained");
            draining = 1'b0;
            epoch_drained = 1'b1;
          end
        end else if (epoch_left > 0) begin
          epoch_left--;
        end else if (!compare_epoch && !epoch_drained && (epoch_drain || cycle >= CYCLES)) begin
          draining = 1'b1;
          quiet_cycles = 0;
          drain_left = DRAIN_LIMIT;
        end else if (cycle >= CYCLES) begin
          phase = FINISHED;
        end else begin
          next_phase(RANDOM, !compare_epoch);
          epoch_left = random_range(EPOCH_LEAST, EPOCH_MOST);
          epoch_drain = random_range(0, 1);
          epoch_drained = 1'b0;
        end
      end
      default: ;
    endcase
  endtask

  // power-up reset, then resets off both clock edges when a phase or epoch changes
  initial begin
    int hold;

    // The power-up reset falls after time zero, because in two states a register behind a
    // closed gate is reset only by the edge.
    #(PERIOD / 8) rst_n = 1'b0;
    repeat (3) @(negedge clk);
    #1 rst_n = 1'b1;
    forever begin
      wait (reset_request);
      @(posedge clk);
      #(0.2 + 0.9 * random_range(0, 6));
      rst_n = 1'b0;
      resets++;
      reset_index = profile_index;
      compare_epoch = next_compare;
      if (compare_epoch) copy_state();
      hold = random_range(0, 4);
      repeat (hold) @(posedge clk);
      @(negedge clk);
      #1 rst_n = 1'b1;
      reset_request = 1'b0;
    end
  end

  initial begin
    int seed;
    logic inject;
    bit injected;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject = $test$plusargs("inject");
    injected = 1'b0;
    clear_models();

    while (phase != FINISHED) begin
      @(negedge clk);
      check_cycle();
      next_step();
      next_inputs();
      ready_before = m_axis_tready;

      // one flipped bit of a copied word into the new unit only
      if (inject && !injected && cycle >= INJECT_CYCLE && prof_data_valid[0]) begin
        inject_mask = 64'h1;
        injected = 1'b1;
      end

      cycle++;
      phase_cycle++;
    end

    $display("%0d cycles compared with release 2.1 (%0d mismatches), %0d checked by the rules, %0d resets", compared,
             mismatches, checked, resets);
    $display("buffer reads %0d/%0d, %0d profile packets, %0d result packets, %0d copies abandoned",
             buffer_reads[0], buffer_reads[1], profile_packets, result_packets, abandons);
    $display("%0d profile drop events, %0d result drops, %0d results ahead of the queue, %0d drains",
             profile_drop_events, result_drop_events, results_ahead, drains);
    $display("%0d memory test reads, %0d cycles with the buffer clock gated off, %0d in scan mode, %0d in test mode",
             bist_reads, gated_off, scan_cycles, test_cycles);

    if (failures != 0) begin
      $display("UNIT FAIL %0d failed checks", failures);
      $fatal(1, "merger outputs break the rules or differ from release 2.1");
    end else if (buffer_reads[0] == 0 || buffer_reads[1] == 0 || profile_packets == 0 || result_packets == 0
                 || abandons == 0 || profile_drop_events == 0 || result_drop_events == 0 || results_ahead == 0
                 || drains < 3 || bist_reads == 0 || gated_off == 0 || scan_cycles == 0 || test_cycles == 0
                 || resets < 4 || compared < 50000 || checked < 50000) begin
      $display("UNIT FAIL cases not reached");
      $fatal(1, "merger stimulus missed a case");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
