// release 2.1's top_timing from commit d6b34a3, the reference of the unit bench
module top_timing_2_1 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adc_trigger,

  // settings from the register file
  input  logic             run,
  input  logic             trigger_external,
  input  logic [19:0]      window_delay,
  input  logic [20:0]      window_start_mark,
  input  logic [20:0]      window_stop_mark,
  input  logic [20:0]      end_mark,
  input  logic [20:0]      turn_mark,
  input  logic [14:0]      repeats,
  input  logic [3:0]       rx_enable,
  input  logic [3:0]       rx_reload,
  input  logic [3:0][3:0]  rx_deskew,
  input  logic [3:0][31:0] rx_nco_freq,
  input  logic [3:0][15:0] rx_nco_phase,

  // one register set per partition
  output logic [3:0]       tg_gate,
  output logic [3:0]       tg_window_start,
  output logic [3:0]       tg_period_start,
  output logic [3:0]       tg_period_end,
  output logic [3:0]       tg_run_first,
  output logic [3:0]       tg_run_last,
  output logic [3:0]       tg_half,
  output logic [3:0]       cfg_enable,
  output logic [3:0][3:0]  cfg_deskew,
  output logic [3:0][31:0] cfg_nco_freq,
  output logic [3:0][15:0] cfg_nco_phase,
  output logic [3:0]       cfg_nco_reload,

  // status
  output logic             running,
  output logic             stopped,
  output logic             half,
  output logic [31:0]      run_count,
  output logic [15:0]      trigger_ignored
);

  // trigger register and its previous value
  logic        trigger_now;
  logic        trigger_last;
  logic        trigger_rise;

  // CTRL.RUN as seen one and two edges after the register file
  logic        run_seen;
  logic        run_held;

  // run shadows, as the period offset of the cycle before each event
  logic [20:0] window_start_before;
  logic [20:0] window_stop_before;
  logic [20:0] end_before;
  logic [20:0] turn_before;
  logic        window_at_start;
  logic        window_at_one;
  logic        stop_at_one;
  logic        external;

  // run and period state
  logic        loading;
  logic        armed;
  logic        fresh;
  logic [14:0] remaining;
  logic [3:0]  any_run;
  logic [3:0]  rx_half;
  logic        busy;
  logic [20:0] offset;
  logic        gate_held;
  logic        window_held;
  logic        end_held;
  logic        turn_held;
  logic        period_first;
  logic        period_last;

  logic        start;
  logic        launch;
  logic        period_done;
  logic        run_done;
  logic        run_counted;
  logic        count_low_full;
  logic        next_last;
  logic [20:0] offset_next;
  logic        gate_next;
  logic        window_next;
  logic        stop_next;
  logic        end_next;
  logic        turn_next;

  logic        flag_gate;
  logic        flag_window_start;
  logic        flag_period_end;
  logic        flag_run_first;
  logic        flag_run_last;
  logic [3:0]  flag_half;

  // trigger capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_now <= 1'b0;
      trigger_last <= 1'b0;
    end else begin
      trigger_now <= adc_trigger;
      trigger_last <= trigger_now;
    end
  end

  assign trigger_rise = trigger_now & !trigger_last;

  // period start of this cycle
  assign start = armed & (!external | trigger_rise);
  assign next_last = (remaining == 15'd1);

  // flags of this cycle
  assign flag_gate = start ? window_at_start : (busy & gate_held);
  assign flag_window_start = start ? window_at_start : (busy & window_held);
  assign flag_period_end = busy & end_held;
  assign flag_run_first = start ? fresh : (busy & period_first);
  assign flag_run_last = start ? next_last : (busy & period_last);
  // each receiver alternates its half only over the runs that it takes part in, so a
  // disabled run never hands it the half that the merger may still be copying
  assign flag_half = (start & fresh) ? (rx_half ^ (any_run & cfg_enable)) : rx_half;
  assign half = rx_half[0];

  assign period_done = busy & end_held;
  assign run_done = period_done & period_last;

  // flags of the next cycle, if it continues the period; the compares take this
  // cycle's offset, so the increment stays off their path
  assign offset_next = start ? 21'd1 : offset + 21'd1;
  assign window_next = start ? window_at_one : (offset == window_start_before);
  assign stop_next = start ? stop_at_one : (offset == window_stop_before);
  assign gate_next = window_next | (flag_gate & !stop_next);
  assign end_next = !start & (offset == end_before);
  assign turn_next = !start & (offset == turn_before);

  // New settings are launched at the edge before the first cycle after a run's last
  // period, so they are decided in the period's second-last cycle. A run started from
  // idle is launched once RUN has been seen for two edges, which puts its first cycle
  // four edges after the register write.
  assign launch = (busy & turn_held & period_last & run_seen)
                | (!busy & !armed & !loading & run_seen & run_held);

  // run and period sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      run_held <= 1'b0;
      loading <= 1'b0;
      armed <= 1'b0;
      fresh <= 1'b0;
      remaining <= 15'd0;
      any_run <= 4'd0;
      rx_half <= 4'd0;
      busy <= 1'b0;
      offset <= 21'd0;
      gate_held <= 1'b0;
      window_held <= 1'b0;
      end_held <= 1'b0;
      turn_held <= 1'b0;
      period_first <= 1'b0;
      period_last <= 1'b0;
      window_start_before <= 21'd0;
      window_stop_before <= 21'd0;
      end_before <= 21'd0;
      turn_before <= 21'd0;
      window_at_start <= 1'b0;
      window_at_one <= 1'b0;
      stop_at_one <= 1'b0;
      external <= 1'b0;
    end else begin
      run_seen <= run;
      run_held <= run_seen;
      loading <= launch;

      // shadows at the first cycle after the previous run
      if (loading) begin
        window_start_before <= window_start_mark;
        window_stop_before <= window_stop_mark;
        end_before <= end_mark;
        turn_before <= turn_mark;
        window_at_start <= (window_delay == 20'd0);
        window_at_one <= (window_start_mark == 21'd0);
        stop_at_one <= (window_stop_mark == 21'd0);
        external <= trigger_external;
        remaining <= repeats;
        fresh <= 1'b1;
        armed <= 1'b1;
      end

      if (start) begin
        armed <= 1'b0;
        fresh <= 1'b0;
        remaining <= remaining - 15'd1;
        period_first <= fresh;
        period_last <= next_last;
        if (fresh) begin
          rx_half <= flag_half;
          any_run <= any_run | cfg_enable;
        end
      end

      // next period of the same run
      if (period_done && !period_last) begin
        armed <= 1'b1;
      end

      // a run still waiting for its first trigger is not started once RUN is cleared
      if (armed && fresh && external && !start && !run_seen) begin
        armed <= 1'b0;
      end

      if (start || busy) begin
        offset <= offset_next;
      end
      busy <= start | (busy & !end_held);
      gate_held <= gate_next;
      window_held <= window_next;
      end_held <= end_next;
      turn_held <= turn_next;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_counted <= 1'b0;
      count_low_full <= 1'b0;
      run_count <= 32'd0;
      trigger_ignored <= 16'd0;
    end else begin
      // runs end far apart, so the carry into the upper half can be registered
      run_counted <= run_done;
      count_low_full <= (run_count[15:0] == 16'hFFFF);
      if (run_counted) begin
        run_count[15:0] <= run_count[15:0] + 16'd1;
        if (count_low_full) begin
          run_count[31:16] <= run_count[31:16] + 16'd1;
        end
      end
      if (external && busy && trigger_rise && trigger_ignored != 16'hFFFF) begin
        trigger_ignored <= trigger_ignored + 16'd1;
      end
    end
  end

  assign running = busy | armed | loading;
  assign stopped = !busy & !armed & !loading & !run_seen & !run_held;

  // strobe registers, one set per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tg_gate <= 4'd0;
      tg_window_start <= 4'd0;
      tg_period_start <= 4'd0;
      tg_period_end <= 4'd0;
      tg_run_first <= 4'd0;
      tg_run_last <= 4'd0;
      tg_half <= 4'd0;
    end else begin
      tg_gate <= {4{flag_gate}};
      tg_window_start <= {4{flag_window_start}};
      tg_period_start <= {4{start}};
      tg_period_end <= {4{flag_period_end}};
      tg_run_first <= {4{flag_run_first}};
      tg_run_last <= {4{flag_run_last}};
      tg_half <= flag_half;
    end
  end

  // receiver settings, launched one edge before the run's first cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 4'hF;
      cfg_deskew <= '0;
      cfg_nco_freq <= '0;
      cfg_nco_phase <= '0;
      cfg_nco_reload <= 4'h0;
    end else if (launch) begin
      cfg_enable <= rx_enable;
      cfg_deskew <= rx_deskew;
      cfg_nco_freq <= rx_nco_freq;
      cfg_nco_phase <= rx_nco_phase;
      cfg_nco_reload <= rx_reload;
    end
  end

endmodule
