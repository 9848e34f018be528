module top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // partitions
  input  logic [3:0]        pip_valid,
  input  logic [3:0][39:0]  pip_i,
  input  logic [3:0][39:0]  pip_q,
  input  logic [3:0]        prof_done,
  output logic [3:0]        prof_rd_valid,
  output logic [3:0][7:0]   prof_rd_bin,
  input  logic [3:0]        prof_rd_ready,
  input  logic [3:0]        prof_data_valid,
  input  logic [3:0][63:0]  prof_data,

  // result stream
  output logic [63:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  output logic [3:0]        m_axis_tuser,
  input  logic              m_axis_tready,

  // readout buffer test ports
  input  logic              bist_request,
  output logic              bist_ready_0,
  output logic              bist_ready_1,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic [63:0]       bist_write_data,
  output logic [63:0]       read_data_0,
  output logic [63:0]       read_data_1,

  // status
  output logic              idle,
  output logic [15:0]       profile_drops,
  output logic [15:0]       result_drops,
  output logic              dropped
);

  localparam int QUEUE_DEPTH = 5;

  function automatic logic [7:0] bin_order(input logic [7:0] index);
    return {index[7:2], index[0], index[1]};
  endfunction

  // result staging, one slot per receiver
  logic [3:0]        slot_valid;
  logic [3:0][79:0]  slot_data;
  logic              slot_any;
  logic [1:0]        slot_pick;
  logic [3:0]        result_mark;

  // result FIFO, {Q, I} with {mark, receiver} beside it
  logic [79:0]       entry_data [32];
  logic [2:0]        entry_tag [32];
  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic              full;
  logic              push;
  logic              result_drop;
  logic [79:0]       head;
  logic [2:0]        head_tag;
  logic              result_waiting;

  // partition inputs
  logic [3:0]        ready_pin;
  logic [3:0]        valid_pin;
  logic [3:0]        done_pin;
  logic [63:0]       data_pin;

  // profile copy
  logic [3:0]        pending;
  logic [3:0]        profile_mark;
  logic              copy_active;
  logic [1:0]        copy_rx;
  logic              copy_buffer;
  logic [8:0]        issue_count;
  logic [8:0]        write_count;
  logic [3:0][3:0]   credit;
  logic [3:0][5:0]   inflight;
  logic [3:0][5:0]   discard;
  logic [3:0]        drop;
  logic [2:0]        drop_count;
  logic [2:0]        drops_counted;
  logic              abandon;
  logic              begin_copy;
  logic [1:0]        pending_pick;
  logic              copy_issue;
  logic [3:0]        issue;
  logic              keep;
  logic              copy_last;

  // readout buffers
  logic [1:0]        buffer_full;
  logic [1:0]        buffer_streaming;
  logic [1:0]        buffer_empty;
  logic [1:0][1:0]   buffer_rx;
  logic [1:0]        buffer_mark;
  logic              buffer_older;
  logic              stream_pick;
  logic [1:0]        buffer_read;
  logic [1:0]        buffer_write;
  logic [1:0][7:0]   buffer_address;
  logic [63:0]       buffer_write_data;
  logic              read_follow;
  logic [2:0]        settle;
  logic              buffer_clock_enable;
  logic [1:0]        buffer_clock;

  // profile beats to the queue
  logic              packet_active;
  logic              packet_buffer;
  logic [7:0]        beat;
  logic              space;
  logic              issue_beat;
  logic              issue_buffer;
  logic [7:0]        issue_bin;
  logic              issue_last;
  logic [2:0]        issue_user;
  logic              start_profile;

  // beats in flight to the queue, three stages; user is {mark, receiver}
  logic [2:0]        tag_valid;
  logic [2:0]        tag_buffer;
  logic [2:0]        tag_last;
  logic [2:0][2:0]   tag_user;
  logic [1:0]        tag_count;

  // beat queue, {last, mark, receiver, data}
  logic [67:0]       queue [QUEUE_DEPTH];
  logic [2:0]        queue_write;
  logic [2:0]        queue_read;
  logic [2:0]        queue_count;
  logic [67:0]       queue_entry;
  logic [67:0]       queue_head;
  logic [63:0]       queue_data;
  logic              pop_ready;
  logic              pop_stalled;
  logic [2:0]        read_next;
  logic [2:0]        count_added;

  // output register
  logic              result_open;
  logic              take_result;
  logic              beat_ready;
  logic              beat_load;
  logic [63:0]       next_data;
  logic              next_last;
  logic [3:0]        next_user;

  // result slots; a receiver sends at most one result per period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (pip_valid[r]) begin
          slot_valid[r] <= 1'b1;
        end else if (slot_any && slot_pick == 2'(r)) begin
          slot_valid[r] <= 1'b0;
        end
      end
    end
  end

  // a gated clock per slot keeps pip_valid, which arrives late from the partition,
  // off the data enables
  for (genvar r = 0; r < 4; r++) begin : g_slot
    logic        slot_clock;
    logic [79:0] held;

    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  (pip_valid[r]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held <= {pip_q[r], pip_i[r]};
    end

    assign slot_data[r] = held;
  end

  // lowest receiver first
  always_comb begin
    slot_pick = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (slot_valid[r]) begin
        slot_pick = 2'(r);
      end
    end
  end

  assign slot_any = |slot_valid;
  assign full = (write_pointer[5] != read_pointer[5]) && (write_pointer[4:0] == read_pointer[4:0]);
  assign push = slot_any & !full;
  assign result_drop = slot_any & full;

  // FIFO pointers and drop accounting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      result_mark <= 4'd0;
      result_drops <= 16'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
        result_mark[slot_pick] <= 1'b0;
      end
      if (result_drop) begin
        result_mark[slot_pick] <= 1'b1;
        if (result_drops != 16'hFFFF) begin
          result_drops <= result_drops + 16'd1;
        end
      end
    end
  end

  // DROPPED (STATUS[3], since 1.1): set at every event that RESULT_DROPS or PROFILE_DROPS
  // counts, in the cycle that the counter counts it, also once the counter has saturated;
  // only a core reset clears it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (result_drop || drops_counted != 3'd0) begin
      dropped <= 1'b1;
    end
  end

  // FIFO storage, one clock gate per entry
  for (genvar k = 0; k < 32; k++) begin : g_entry
    logic        entry_clock;
    logic [79:0] stored_data;
    logic [2:0]  stored_tag;

    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer[4:0] == 5'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= slot_data[slot_pick];
      stored_tag <= {result_mark[slot_pick], slot_pick};
    end

    assign entry_data[k] = stored_data;
    assign entry_tag[k] = stored_tag;
  end

  assign head = entry_data[read_pointer[4:0]];
  assign head_tag = entry_tag[read_pointer[4:0]];
  assign result_waiting = (read_pointer != write_pointer);

  // partition inputs, registered at the top's side of the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= 4'd0;
      valid_pin <= 4'd0;
      done_pin <= 4'd0;
    end else begin
      ready_pin <= prof_rd_ready;
      valid_pin <= prof_data_valid;
      done_pin <= prof_done;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= prof_data[copy_rx];
  end

  // profile drops: a finished profile not yet copied when the next one arrives
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      drop[r] = done_pin[r] & (pending[r] | (copy_active & copy_rx == 2'(r)));
    end
    drop_count = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);
  end

  assign abandon = copy_active & done_pin[copy_rx];

  // next copy, lowest pending receiver into a free buffer
  always_comb begin
    pending_pick = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (pending[r]) begin
        pending_pick = 2'(r);
      end
    end
  end

  assign buffer_streaming[0] = packet_active & !packet_buffer;
  assign buffer_streaming[1] = packet_active & packet_buffer;
  assign buffer_empty[0] = !buffer_full[0] & !buffer_streaming[0] & !(copy_active & !copy_buffer);
  assign buffer_empty[1] = !buffer_full[1] & !buffer_streaming[1] & !(copy_active & copy_buffer);
  assign begin_copy = !copy_active & (|pending) & (|buffer_empty) & !(|done_pin);

  // requests; a credit returned in this cycle can be spent at once
  assign copy_issue = copy_active & !abandon & !issue_count[8]
                    & ((credit[copy_rx] != 4'd8) | ready_pin[copy_rx]);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      issue[r] = copy_issue & (copy_rx == 2'(r));
    end
  end

  // returned words; those of requests issued before an abandon are discarded
  assign keep = copy_active & !abandon & valid_pin[copy_rx] & (discard[copy_rx] == 6'd0);
  assign copy_last = keep & (write_count == 9'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      inflight <= '0;
      discard <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        credit[r] <= credit[r] + 4'(issue[r]) - 4'(ready_pin[r]);
        inflight[r] <= inflight[r] + 6'(issue[r]) - 6'(valid_pin[r]);
        if (abandon && copy_rx == 2'(r)) begin
          discard[r] <= inflight[r] - 6'(valid_pin[r]);
        end else if (valid_pin[r] && discard[r] != 6'd0) begin
          discard[r] <= discard[r] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      profile_mark <= 4'd0;
      profile_drops <= 16'd0;
      drops_counted <= 3'd0;
      copy_active <= 1'b0;
      copy_rx <= 2'd0;
      copy_buffer <= 1'b0;
      issue_count <= 9'd0;
      write_count <= 9'd0;
      buffer_full <= 2'd0;
      buffer_rx <= '0;
      buffer_mark <= 2'd0;
      buffer_older <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (done_pin[r]) begin
          pending[r] <= 1'b1;
        end else if (begin_copy && pending_pick == 2'(r)) begin
          pending[r] <= 1'b0;
        end
        if (drop[r]) begin
          profile_mark[r] <= 1'b1;
        end
      end
      drops_counted <= drop_count;
      if (drops_counted != 3'd0) begin
        profile_drops <= (profile_drops > 16'hFFFF - 16'(drops_counted)) ? 16'hFFFF : profile_drops + 16'(drops_counted);
      end

      if (begin_copy) begin
        copy_active <= 1'b1;
        copy_rx <= pending_pick;
        copy_buffer <= !buffer_empty[0];
        issue_count <= 9'd0;
        write_count <= 9'd0;
      end
      if (abandon) begin
        copy_active <= 1'b0;
      end
      if (copy_issue) begin
        issue_count <= issue_count + 9'd1;
      end
      if (keep) begin
        write_count <= write_count + 9'd1;
      end

      // a full copy waits its turn on the stream
      if (copy_last) begin
        copy_active <= 1'b0;
        buffer_full[copy_buffer] <= 1'b1;
        buffer_rx[copy_buffer] <= copy_rx;
        buffer_mark[copy_buffer] <= profile_mark[copy_rx];
        profile_mark[copy_rx] <= 1'b0;
        buffer_older <= buffer_full[!copy_buffer] ? !copy_buffer : copy_buffer;
      end
      if (start_profile) begin
        buffer_full[stream_pick] <= 1'b0;
      end
    end
  end

  // requests to the partitions, one register set each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_valid <= 4'd0;
      prof_rd_bin <= '0;
    end else begin
      prof_rd_valid <= issue;
      prof_rd_bin <= {4{bin_order(issue_count[7:0])}};
    end
  end

  // Profiles are read ahead into the beat queue, oldest full buffer first. The queue
  // carries profile beats alone, since results are chosen at the port.
  assign stream_pick = (buffer_full[0] & buffer_full[1]) ? buffer_older : buffer_full[1];
  assign space = (4'(queue_count) + 4'(tag_count)) < 4'(QUEUE_DEPTH);
  assign start_profile = !packet_active & space & (|buffer_full);
  assign issue_beat = (packet_active & space) | start_profile;
  assign issue_buffer = packet_active ? packet_buffer : stream_pick;
  assign issue_bin = packet_active ? beat : 8'd0;
  assign issue_last = (issue_bin == 8'd255);
  assign issue_user = {buffer_mark[issue_buffer], buffer_rx[issue_buffer]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_buffer <= 1'b0;
      beat <= 8'd0;
    end else if (issue_beat) begin
      packet_active <= !issue_last;
      packet_buffer <= issue_buffer;
      beat <= issue_bin + 8'd1;
    end
  end

  // buffer ports; a buffer is either filled or streamed, never both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_address <= '0;
      read_follow <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_read[b] <= issue_beat & (issue_buffer == 1'(b));
        buffer_write[b] <= keep & (copy_buffer == 1'(b));
        if (issue_beat && issue_buffer == 1'(b)) begin
          buffer_address[b] <= issue_bin;
        end else if (keep && copy_buffer == 1'(b)) begin
          buffer_address[b] <= bin_order(write_count[7:0]);
        end
      end
      read_follow <= |buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      buffer_write_data <= data_pin;
    end
  end

  // The buffers' clock runs for a few cycles after a core reset so that the wrappers
  // leave their reset sequence, and otherwise only for accesses and memory tests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign buffer_clock_enable = (settle != 3'd0) | (|buffer_read) | (|buffer_write) | read_follow
                             | bist_request | bist_ready_0 | bist_ready_1;

  // one gate for each buffer, since the two stand in opposite corners of the column
  for (genvar b = 0; b < 2; b++) begin : g_buffer_gate
    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  (buffer_clock_enable),
      .scan_en (scan_en),
      .gclk    (buffer_clock[b])
    );
  end

  sram_256x64 u_buf0 (
    .clk             (buffer_clock[0]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ungated_clk     (clk),
    .clk_enable      (buffer_clock_enable),
    .read            (buffer_read[0]),
    .write           (buffer_write[0]),
    .address         (buffer_address[0]),
    .write_data      (buffer_write_data),
    .read_data       (read_data_0),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_0),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_256x64 u_buf1 (
    .clk             (buffer_clock[1]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ungated_clk     (clk),
    .clk_enable      (buffer_clock_enable),
    .read            (buffer_read[1]),
    .write           (buffer_write[1]),
    .address         (buffer_address[1]),
    .write_data      (buffer_write_data),
    .read_data       (read_data_1),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // beats in flight: command, memory, read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_buffer <= 3'd0;
      tag_last <= 3'd0;
      tag_user <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue_beat};
      tag_buffer <= {tag_buffer[1:0], issue_buffer};
      tag_last <= {tag_last[1:0], issue_last};
      tag_user <= {tag_user[1:0], issue_user};
    end
  end

  assign tag_count = 2'(tag_valid[0]) + 2'(tag_valid[1]) + 2'(tag_valid[2]);
  assign queue_data = tag_buffer[2] ? read_data_1 : read_data_0;
  assign queue_entry = {tag_last[2], tag_user[2], queue_data};

  // beat queue, one clock gate per entry
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        queue_clock;
    logic [67:0] stored;

    cell_clock_gate u_gate (
      .clk     (clk),
      .enable  (tag_valid[2] && queue_write == 3'(k)),
      .scan_en (scan_en),
      .gclk    (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored <= queue_entry;
    end

    assign queue[k] = stored;
  end

  always_comb begin
    queue_head = queue[0];
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      if (queue_read == 3'(k)) begin
        queue_head = queue[k];
      end
    end
  end

  // Packets are chosen at the port. A result's second beat follows its first, and at a
  // packet boundary (idle, or tlast in the register) a waiting result goes ahead of the
  // queue. The queue never runs dry inside a profile, so a low tvalid marks a boundary.
  assign result_open = m_axis_tvalid & !m_axis_tlast & !m_axis_tuser[2];
  assign take_result = result_open | ((!m_axis_tvalid | m_axis_tlast) & result_waiting);
  assign beat_ready = take_result | (queue_count != 3'd0);
  assign beat_load = beat_ready & (!m_axis_tvalid | m_axis_tready);

  always_comb begin
    if (!take_result) begin
      next_data = queue_head[63:0];
      next_last = queue_head[67];
      next_user = {queue_head[66], 1'b1, queue_head[65:64]};
    end else if (result_open) begin
      next_data = {{24{head[79]}}, head[79:40]};
      next_last = 1'b1;
      next_user = {head_tag[2], 1'b0, head_tag[1:0]};
    end else begin
      next_data = {{24{head[39]}}, head[39:0]};
      next_last = 1'b0;
      next_user = {head_tag[2], 1'b0, head_tag[1:0]};
    end
  end

  // Every register that m_axis_tready loads takes one of two next values worked out from
  // registers alone, so the port drives one select into it (a late ready at the east edge).
  assign pop_ready = !take_result & (queue_count != 3'd0);
  assign pop_stalled = pop_ready & !m_axis_tvalid;
  assign read_next = (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
  assign count_added = queue_count + 3'(tag_valid[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
      read_pointer <= 6'd0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (tag_valid[2]) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (m_axis_tready) begin
        if (pop_ready) begin
          queue_read <= read_next;
        end
        if (result_open) begin
          read_pointer <= read_pointer + 6'd1;
        end
        queue_count <= count_added - 3'(pop_ready);
        m_axis_tvalid <= beat_ready;
      end else begin
        if (pop_stalled) begin
          queue_read <= read_next;
        end
        queue_count <= count_added - 3'(pop_stalled);
        m_axis_tvalid <= beat_ready | m_axis_tvalid;
      end
    end
  end

  // the data may load while tvalid is low, so its load enable skips beat_ready
  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tdata <= next_data;
    end
  end

  // tlast and tuser load only with a beat, so they are never unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {m_axis_tlast, m_axis_tuser} <= 5'd0;
    end else if (beat_load) begin
      {m_axis_tlast, m_axis_tuser} <= {next_last, next_user};
    end
  end

  // memory test may start
  assign idle = !(|pending) & !copy_active & !(|buffer_full) & !packet_active & !(|tag_valid);

  // checks
  single_port_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(buffer_read[0] & buffer_write[0]) && !(buffer_read[1] & buffer_write[1]));
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_valid[2] |-> (queue_count != 3'(QUEUE_DEPTH)) || (beat_load && !take_result));

endmodule
