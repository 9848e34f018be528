`timescale 1ns/1ps

module tap_tb;

  localparam real PERIOD = 6.667;
  localparam real TCK_HALF = 25.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [7:0] BUSY = 8'h01;
  localparam logic [7:0] DONE = 8'h02;
  localparam int RECEIVER_CYCLES = 600;
  localparam int POLL_LIMIT = 200;
  localparam int LEADS = 3;
  // a done of 1 from the last test may still be captured this long after a request or a
  // core reset has cleared it
  localparam real STALE_NS = 8 * 2 * TCK_HALF;
  localparam real FOREVER_NS = 1.0e12;
  localparam real WATCHDOG_NS = 2.0e7;
  // +inject: the passed wire is 30 clk periods long, far past its one-period bound
  localparam real INJECT_NS = 30 * PERIOD;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;

  logic        tap_run;
  logic [7:0]  status;
  logic [7:0]  status_wire;
  logic        active;
  logic        timing_stopped = 1'b1;
  logic        merge_idle = 1'b1;
  logic [3:0]  rx_start;
  logic [3:0]  rx_busy;
  logic [3:0]  rx_done;
  logic [3:0]  rx_fail;

  logic        bist_request;
  logic        bist_ready_0;
  logic        bist_ready_1;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] buffer_data_0;
  logic [63:0] buffer_data_1;
  logic [63:0] buffer_flip = 64'd0;

  bit          inject;
  int          errors;
  string       stage = "power-up";

  // wires of the status bits
  real         wire_delay [8];
  real         arrival [8];

  // test plan
  logic [3:0]  receiver_fail = 4'd0;
  int          stop_cycles = 2;
  bit          release_end;
  bit          request_seen;
  bit          buffers_finished;

  // what a capture with done set may read, and until when
  logic [7:0]  final_status = 8'd0;
  real         done_until = 0.0;

  // jtag_tck steering
  bit          park;
  bit          parked;
  real         stretch;
  real         steer_delay;
  real         steered_edge;
  logic [7:0]  trigger_mask = 8'd0;
  logic [7:0]  status_last;
  bit          trigger_seen;
  real         trigger_time;
  real         capture_time;

  // tallies
  int          tests;
  int          completed;
  int          captures;
  int          done_reads;
  int          steered;
  int          steer_late;
  int          split_rises;
  int          split_falls;
  int          held_rises;
  int          busy_missed;
  logic [7:0]  directed_capture;

  always #(PERIOD / 2) clk = !clk;

  // A parked jtag_tck stays low until the trigger and rises steer_delay after it. The TAP
  // allows a stop in the low phase in every state.
  always begin
    #(TCK_HALF);
    if (stretch > 0.0) begin
      #(stretch);
      stretch = 0.0;
    end
    if (park) begin
      parked = 1'b1;
      wait (trigger_seen);
      if (trigger_time + steer_delay > $realtime) #(trigger_time + steer_delay - $realtime);
      else steer_late++;
      steered_edge = $realtime;
      parked = 1'b0;
      park = 1'b0;
    end
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("UNIT FAIL watchdog in %s", stage);
    $fatal(1);
  end

  // units
  top_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tap_run         (tap_run),
    .status          (status),
    .active          (active),
    .timing_stopped  (timing_stopped),
    .merge_idle      (merge_idle),
    .rx_start        (rx_start),
    .rx_busy         (rx_busy),
    .rx_done         (rx_done),
    .rx_fail         (rx_fail),
    .bist_request    (bist_request),
    .bist_ready_0    (bist_ready_0),
    .bist_ready_1    (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (buffer_data_0 ^ buffer_flip),
    .read_data_1     (buffer_data_1)
  );

  top_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .mbist_run    (tap_run),
    .mbist_status (status_wire)
  );

  // each status bit reaches the TAP through a transport delay of its own
  for (genvar b = 0; b < 8; b++) begin : g_wire
    logic arrived;

    always @(status[b]) begin
      arrival[b] = $realtime + wire_delay[b];
      arrived <= #(wire_delay[b]) status[b];
    end
    assign status_wire[b] = arrived;
  end

  // receivers' engines
  for (genvar r = 0; r < 4; r++) begin : g_receiver
    logic start_last;
    logic busy;
    logic done;
    logic fail;
    int   count;
    int   stopping;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_last <= 1'b1;
        busy <= 1'b0;
        done <= 1'b0;
        fail <= 1'b0;
        count <= 0;
        stopping <= 0;
      end else begin
        start_last <= rx_start[r];
        if (!busy) begin
          if (rx_start[r] && !start_last) begin
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            count <= 0;
            stopping <= 0;
          end
        end else if (!rx_start[r]) begin
          stopping <= stopping + 1;
          if (stopping >= stop_cycles) busy <= 1'b0;
        end else begin
          count <= count + 1;
          if (count >= RECEIVER_CYCLES && release_end) begin
            busy <= 1'b0;
            done <= 1'b1;
            fail <= receiver_fail[r];
          end
        end
      end
    end

    assign rx_busy[r] = busy;
    assign rx_done[r] = done;
    assign rx_fail[r] = fail;
  end

  // readout buffers
  sram_256x64 u_buffer_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .ungated_clk     (clk),
    .clk_enable      (1'b1),
    .read            (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (64'd0),
    .read_data       (buffer_data_0),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_0),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_256x64 u_buffer_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .ungated_clk     (clk),
    .clk_enable      (1'b1),
    .read            (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (64'd0),
    .read_data       (buffer_data_1),
    .bist_request    (bist_request),
    .bist_ready      (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // the buffers' engine has left them once its request falls and both are back
  always @(posedge clk) begin
    if (bist_request && bist_ready_0 && bist_ready_1) request_seen <= 1'b1;
    if (request_seen && !bist_request && !bist_ready_0 && !bist_ready_1) buffers_finished <= 1'b1;
  end

  // first change of the watched status bits on the clk side
  always @(status) begin
    if (!trigger_seen && ((status ^ status_last) & trigger_mask) != 8'd0) begin
      trigger_seen = 1'b1;
      trigger_time = $realtime;
    end
    status_last = status;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("%.3f ns, %s: %s", $realtime, stage, text);
  endtask

  function automatic string describe(logic [7:0] value);
    return $sformatf("0x%02h (busy %b, done %b, passed %b, faults %b)", value, value[0], value[1], value[2],
                     value[7:3]);
  endfunction

  // TAP pins: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo, input bit steer = 1'b0);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    if (steer) park = 1'b1;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out, output real update_time);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], tdo);
      data_out[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    update_time = $realtime;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [31:0] captured;
    real         update_time;
    tap_scan(1'b1, 4, {28'd0, instruction}, captured, update_time);
    if (captured[3:0] !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic mbist_write(input bit value, output bit previous);
    logic [31:0] captured;
    real         update_time;
    tap_ir(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, {31'd0, value}, captured, update_time);
    previous = captured[0];
    if (value && !previous) done_until = update_time + STALE_NS;
    tap_ir(IR_MBIST_STATUS);
  endtask

  // every capture with done set must read the last finished test's status
  task automatic check_capture(logic [7:0] value);
    captures++;
    if ($isunknown(value)) begin
      fail($sformatf("capture reads %b", value));
    end else if (value[1]) begin
      done_reads++;
      if (capture_time > done_until) fail($sformatf("capture reads %s after done was cleared", describe(value)));
      else if (value !== final_status) fail($sformatf("capture reads %s, expected %s", describe(value),
                                                     describe(final_status)));
    end
  endtask

  // Select-DR after lead cycles in Run-Test/Idle, whose first rise may be steered, then
  // Capture-DR and eight shifts of MBIST_STATUS
  task automatic capture_status(input int lead, input bit steer, output logic [7:0] value);
    logic tdo;
    for (int n = 0; n <= lead; n++) tap_step(n == lead, 1'b0, tdo, steer && n == 0);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    for (int n = 0; n < 8; n++) begin
      tap_step(n == 7, 1'b0, tdo);
      value[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    check_capture(value);
  endtask

  // polls at a drifting jtag_tck phase
  task automatic poll(output logic [7:0] value);
    @(negedge jtag_tck);
    if ($urandom_range(3) == 0) stretch = $urandom_range(49999) / 1000.0;
    capture_status(0, 1'b0, value);
  endtask

  task automatic poll_until(logic [7:0] mask, logic [7:0] expected, string what);
    logic [7:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      poll(value);
      if ((value & mask) === (expected & mask)) return;
    end
    fail($sformatf("no capture %s within %0d polls, last %s", what, POLL_LIMIT, describe(value)));
  endtask

  function automatic logic [7:0] outcome(logic [3:0] receivers, bit buffers);
    logic [4:0] fault;
    fault = {buffers, receivers};
    return {fault, fault == 5'd0, 1'b1, 1'b0};
  endfunction

  task automatic set_delays(real busy, real done, real passed);
    for (int b = 3; b < 8; b++) wire_delay[b] = $urandom_range(6667) / 1000.0;
    wire_delay[0] = busy;
    wire_delay[1] = done;
    wire_delay[2] = passed + (inject ? INJECT_NS : 0.0);
  endtask

  task automatic random_delays();
    set_delays($urandom_range(6667) / 1000.0, $urandom_range(6667) / 1000.0, $urandom_range(6667) / 1000.0);
  endtask

  task automatic start_test(logic [3:0] receivers, bit buffers);
    bit previous;
    tests++;
    receiver_fail = receivers;
    buffer_flip = buffers ? 64'h0000_0000_0002_0000 : 64'd0;
    release_end = 1'b0;
    request_seen = 1'b0;
    buffers_finished = 1'b0;
    mbist_write(1'b1, previous);
    if (previous !== 1'b0) fail("MBIST_CTRL was not 0 before the request");
  endtask

  task automatic clear_run();
    bit previous;
    mbist_write(1'b0, previous);
    if (previous !== 1'b1) fail("MBIST_CTRL lost its request");
  endtask

  // polls until the buffers' engine has finished, with busy read on the way
  task automatic poll_running();
    logic [7:0] value;
    bit         busy_read;
    busy_read = 1'b0;
    while (!buffers_finished) begin
      poll(value);
      if (value === BUSY) busy_read = 1'b1;
    end
    if (!busy_read) busy_missed++;
  endtask

  // The receivers are held until jtag_tck is parked, and the parked rise comes at the
  // given delay after the clk-side change of done.
  task automatic end_steered(logic [7:0] expected, int lead, real delay);
    logic [7:0] value;
    trigger_seen = 1'b0;
    trigger_mask = DONE;
    steer_delay = delay;
    fork
      begin
        wait (parked);
        @(negedge clk);
        final_status = expected;
        done_until = FOREVER_NS;
        release_end = 1'b1;
      end
    join_none
    capture_status(lead, 1'b1, value);
    trigger_mask = 8'd0;
    note_edge(1'b1);
    if (stage == "directed") directed_capture = value;
    completed++;
    poll_until(DONE, DONE, "with done");
    repeat (3) poll(value);
  endtask

  task automatic end_plain(logic [7:0] expected);
    logic [7:0] value;
    @(negedge clk);
    final_status = expected;
    done_until = FOREVER_NS;
    release_end = 1'b1;
    completed++;
    poll_until(DONE, DONE, "with done");
    repeat (3) poll(value);
  endtask

  // A core reset clears the whole status at once. The parked rise comes at the given delay
  // after it.
  task automatic core_reset_steered(int lead, real delay);
    logic [7:0] value;
    trigger_seen = 1'b0;
    trigger_mask = 8'hFF;
    steer_delay = delay;
    fork
      begin
        wait (parked);
        #($urandom_range(6667) / 1000.0);
        rst_n = 1'b0;
        done_until = $realtime + STALE_NS;
        repeat (20) @(posedge clk);
        #($urandom_range(6667) / 1000.0);
        rst_n = 1'b1;
      end
    join_none
    capture_status(lead, 1'b1, value);
    trigger_mask = 8'd0;
    note_edge(1'b0);
    poll_until(8'hFF, 8'h00, "of 0x00");
  endtask

  task automatic core_reset_pulse();
    #($urandom_range(6667) / 1000.0);
    rst_n = 1'b0;
    done_until = $realtime + STALE_NS;
    repeat (20) @(posedge clk);
    #($urandom_range(6667) / 1000.0);
    rst_n = 1'b1;
  endtask

  // where the parked rise fell among the arrivals of the bits that changed around the trigger
  task automatic note_edge(bit rise);
    bit done_before;
    bit other_after;
    bit other_before;
    steered++;
    done_before = arrival[1] >= trigger_time && arrival[1] < steered_edge;
    other_after = 1'b0;
    other_before = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (b == 1 || arrival[b] < trigger_time - 3 * PERIOD) continue;
      if (arrival[b] > steered_edge) other_after = 1'b1;
      else other_before = 1'b1;
    end
    if (done_before && other_after) begin
      if (rise) split_rises++;
      else split_falls++;
    end
    if (rise && !done_before && other_before) held_rises++;
  endtask

  // one completed test per delay, lead and delay set; every second one ends in a core reset
  task automatic sweep(int set, logic [3:0] receivers, bit buffers);
    real points [$];
    real delays [3];
    int  index;
    random_delays();
    for (int b = 0; b < 3; b++) delays[b] = wire_delay[b] - ((b == 2 && inject) ? INJECT_NS : 0.0);
    for (int b = 0; b < 3; b++) begin
      if (delays[b] > 0.25) points.push_back(delays[b] - 0.2);
      points.push_back(delays[b] + 0.2);
    end
    index = 0;
    foreach (points[p]) begin
      for (int lead = 0; lead < LEADS; lead++) begin
        stage = $sformatf("sweep %0d, rise %.3f ns after done, lead %0d", set, points[p], lead);
        start_test(receivers, buffers);
        poll_running();
        end_steered(outcome(receivers, buffers), lead, points[p]);
        if (index % 2 == 1) begin
          stage = $sformatf("sweep %0d, core reset, rise %.3f ns after it, lead %0d", set,
                            points[(index / 2) % points.size()], (index / 2) % LEADS);
          core_reset_steered((index / 2) % LEADS, points[(index / 2) % points.size()]);
        end
        clear_run();
        index++;
      end
    end
  endtask

  initial begin
    logic [7:0] value;
    logic       tdo;
    bit         previous;

    inject = $test$plusargs("inject");
    set_delays(1.0, 2.0, 2.4);

    // resets with both clocks running
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_reset_by_tms();
    tap_ir(IR_MBIST_STATUS);
    poll(value);
    if (value !== 8'h00) fail($sformatf("status after power-up reads %s", describe(value)));

    // busy 1.0 ns, done 2.0 ns and passed 2.4 ns on their wires, and the rise 0.2 ns
    // after done arrives: passed arrives 0.2 ns after it unless it changed earlier
    stage = "directed";
    start_test(4'd0, 1'b0);
    poll_running();
    end_steered(outcome(4'd0, 1'b0), 0, 2.2);
    $display("directed: arrivals against the rise: done %.3f ns, passed %.3f ns; capture %s",
             arrival[1] - steered_edge, arrival[2] - steered_edge, describe(directed_capture));
    if (steered_edge - arrival[1] < 0.15 || steered_edge - arrival[1] > 0.25)
      fail("the directed rise did not follow done's arrival by 0.2 ns");
    clear_run();

    // the same delays, a core reset while done reads 1
    stage = "directed core reset";
    start_test(4'd0, 1'b0);
    poll_running();
    end_plain(outcome(4'd0, 1'b0));
    core_reset_steered(0, 2.2);
    clear_run();

    // sweeps: passed, receiver 2 failing, receiver 0 and the buffers failing, passed
    sweep(1, 4'b0000, 1'b0);
    sweep(2, 4'b0100, 1'b0);
    sweep(3, 4'b0001, 1'b1);
    sweep(4, 4'b0000, 1'b0);

    // ended early while the timing generator runs
    stage = "ended in the drain wait";
    random_delays();
    timing_stopped = 1'b0;
    start_test(4'd0, 1'b0);
    poll_until(8'hFF, BUSY, "of busy alone");
    repeat (4) poll(value);
    clear_run();
    poll_until(8'hFF, 8'h00, "of 0x00");
    timing_stopped = 1'b1;

    stage = "ended in mid-march";
    stop_cycles = 200;
    start_test(4'd0, 1'b0);
    poll_until(8'hFF, BUSY, "of busy alone");
    repeat (10) poll(value);
    clear_run();
    poll_until(8'hFF, 8'h00, "of 0x00");
    repeat (20) poll(value);

    stage = "ended with the receivers still running";
    stop_cycles = 60;
    start_test(4'b1000, 1'b0);
    poll_running();
    repeat (2) poll(value);
    clear_run();
    poll_until(8'hFF, 8'h00, "of 0x00");
    repeat (20) poll(value);
    stop_cycles = 2;

    stage = "test after early ends";
    random_delays();
    start_test(4'b1010, 1'b0);
    poll_running();
    end_plain(outcome(4'b1010, 1'b0));
    clear_run();

    // core reset in mid-test, then MBIST_CTRL still set
    stage = "core reset in mid-test";
    start_test(4'd0, 1'b0);
    repeat (20) poll(value);
    core_reset_pulse();
    poll_until(8'hFF, 8'h00, "of 0x00");
    repeat (20) poll(value);
    if (value !== 8'h00) fail($sformatf("a test runs after a core reset with RUN still set: %s", describe(value)));
    clear_run();

    stage = "test after a core reset";
    start_test(4'd0, 1'b1);
    poll_running();
    end_plain(outcome(4'd0, 1'b1));

    // a core reset after passed has risen on the clk side and before done follows
    stage = "core reset as a test ends";
    clear_run();
    start_test(4'd0, 1'b0);
    poll_running();
    @(negedge clk);
    final_status = outcome(4'd0, 1'b0);
    done_until = FOREVER_NS;
    release_end = 1'b1;
    @(posedge status[2]);
    @(posedge clk);
    core_reset_pulse();
    poll_until(8'hFF, 8'h00, "of 0x00");
    repeat (10) poll(value);
    clear_run();
    start_test(4'd0, 1'b0);
    poll_running();
    end_plain(outcome(4'd0, 1'b0));

    // a new request while done reads 1
    stage = "new test over a finished one";
    clear_run();
    start_test(4'd0, 1'b0);
    poll_until(8'hFF, BUSY, "of busy alone");
    poll_running();
    end_plain(outcome(4'd0, 1'b0));

    // a TAP reset keeps the result, Test-Logic-Reset ends a test
    stage = "TAP reset";
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    repeat (2) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_reset_by_tms();
    tap_ir(IR_MBIST_STATUS);
    poll(value);
    if (value !== outcome(4'd0, 1'b0)) fail($sformatf("after a TAP reset the status reads %s", describe(value)));

    stage = "Test-Logic-Reset in mid-test";
    start_test(4'd0, 1'b0);
    repeat (10) poll(value);
    tap_reset_by_tms();
    tap_ir(IR_MBIST_STATUS);
    poll_until(8'hFF, 8'h00, "of 0x00");
    stage = "last test";
    start_test(4'd0, 1'b0);
    poll_running();
    end_plain(outcome(4'd0, 1'b0));
    clear_run();

    stage = "summary";
    $display("tests %0d, completed %0d, captures %0d, with done %0d", tests, completed, captures, done_reads);
    $display("steered rises %0d, late %0d", steered, steer_late);
    $display("steered rises after done's arrival with another bit on its way: %0d at a test's end, %0d at a core reset",
             split_rises, split_falls);
    $display("steered rises at a test's end after the other bits and before done: %0d", held_rises);
    if (busy_missed != 0) fail($sformatf("%0d tests never read busy alone", busy_missed));
    if (steer_late != 0) fail($sformatf("%0d steered rises came late", steer_late));
    if (completed < 40 || steered < 60) fail("sweep cut short");
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL %0d checks failed", errors);
      $fatal(1);
    end
  end

endmodule
