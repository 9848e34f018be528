module chiton_top (
  input  logic         clk,
  input  logic         rst_n,

  // converters, west
  input  logic [15:0]  adc0_sample,
  input  logic [15:0]  adc1_sample,
  input  logic [15:0]  adc2_sample,
  input  logic [15:0]  adc3_sample,
  input  logic         adc_trigger,

  // result stream, east
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  // register bus, east
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // passing calibration bus, north to south
  input  logic [143:0] cal_in,
  output logic [143:0] cal_out,

  // JTAG, south
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  // test, south
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic              core_rst_n;
  logic [3:0]        rx_rst_n;
  logic              core_active;
  logic              axil_reset_n;
  logic              slave_enable;
  logic              slave_open;
  logic [20:0]       window_start_mark;
  logic [20:0]       window_stop_mark;
  logic [20:0]       end_mark;
  logic [20:0]       turn_mark;

  // register file
  logic              register_write;
  logic [9:0]        register_write_address;
  logic [31:0]       register_write_data;
  logic [3:0]        register_write_strobe;
  logic              register_write_error;
  logic [9:0]        register_read_address;
  logic [31:0]       register_read_data;
  logic              register_read_error;

  // settings
  logic              run;
  logic              trigger_external;
  logic [19:0]       window_delay;
  logic [14:0]       repeats;
  logic [3:0][31:0]  nco_freq;
  logic [3:0][15:0]  nco_phase;
  logic [3:0]        rx_enable;
  logic [3:0]        rx_reload;
  logic [3:0][3:0]   rx_deskew;

  // status
  logic              running;
  logic              timing_stopped;
  logic              half;
  logic [31:0]       run_count;
  logic [15:0]       trigger_ignored;
  logic [15:0]       profile_drops;
  logic [15:0]       result_drops;
  logic              dropped;
  logic              merge_idle;
  logic              mbist_active;

  // partition ports
  logic [3:0][15:0]  adc_sample;
  logic [3:0]        tg_gate;
  logic [3:0]        tg_window_start;
  logic [3:0]        tg_period_start;
  logic [3:0]        tg_period_end;
  logic [3:0]        tg_run_first;
  logic [3:0]        tg_run_last;
  logic [3:0]        tg_half;
  logic [3:0]        cfg_enable;
  logic [3:0][3:0]   cfg_deskew;
  logic [3:0][31:0]  cfg_nco_freq;
  logic [3:0][15:0]  cfg_nco_phase;
  logic [3:0]        cfg_nco_reload;
  logic [3:0]        prof_rd_valid;
  logic [3:0]        prof_rd_ready;
  logic [3:0][7:0]   prof_rd_bin;
  logic [3:0]        prof_data_valid;
  logic [3:0][63:0]  prof_data;
  logic [3:0]        prof_done;
  logic [3:0]        pip_valid;
  logic [3:0][39:0]  pip_i;
  logic [3:0][39:0]  pip_q;
  logic [3:0]        mbist_start;
  logic [3:0]        mbist_busy;
  logic [3:0]        mbist_done;
  logic [3:0]        mbist_fail;

  // readout buffer test
  logic              bist_request;
  logic              bist_ready_0;
  logic              bist_ready_1;
  logic              bist_read;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [63:0]       bist_write_data;
  logic [63:0]       buffer_read_data_0;
  logic [63:0]       buffer_read_data_1;

  // TAP
  logic              tap_mbist_run;
  logic [7:0]        mbist_status;

  // finished halves, for STATUS
  logic [3:0]        prof_done_half;
  logic [3:0]        profile_half;

  // The scan ports join the chains when they are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]   rx_scan_out;
  logic [7:0]        scan_in_unstitched;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unstitched = scan_in;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      profile_half <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (prof_done[r]) begin
          profile_half[r] <= prof_done_half[r];
        end
      end
    end
  end
  assign scan_out = 8'h00;

  top_reset u_reset (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .rx_rst_n     (rx_rst_n),
    .core_active  (core_active),
    .axil_reset_n (axil_reset_n),
    .slave_enable (slave_enable),
    .slave_open   (slave_open)
  );

  top_axil u_axil (
    .axil_clk       (axil_clk),
    .reset_n        (axil_reset_n),
    .enable         (slave_enable),
    .open           (slave_open),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write          (register_write),
    .write_address  (register_write_address),
    .write_data     (register_write_data),
    .write_strobe   (register_write_strobe),
    .write_error    (register_write_error),
    .read_address   (register_read_address),
    .read_data      (register_read_data),
    .read_error     (register_read_error)
  );

  top_regs u_regs (
    .axil_clk         (axil_clk),
    .reset_n          (axil_reset_n),
    .scan_en          (scan_en),
    .core_active      (core_active),
    .write            (register_write),
    .write_address    (register_write_address),
    .write_data       (register_write_data),
    .write_strobe     (register_write_strobe),
    .write_error      (register_write_error),
    .read_address     (register_read_address),
    .read_data        (register_read_data),
    .read_error       (register_read_error),
    .running          (running),
    .mbist_active     (mbist_active),
    .half             (half),
    .profile_half     (profile_half),
    .run_count        (run_count),
    .trigger_ignored  (trigger_ignored),
    .profile_drops    (profile_drops),
    .result_drops     (result_drops),
    .dropped          (dropped),
    .run              (run),
    .trigger_external (trigger_external),
    .window_delay     (window_delay),
    .window_start_mark (window_start_mark),
    .window_stop_mark (window_stop_mark),
    .end_mark         (end_mark),
    .turn_mark        (turn_mark),
    .repeats          (repeats),
    .nco_freq         (nco_freq),
    .nco_phase        (nco_phase),
    .rx_enable        (rx_enable),
    .rx_reload        (rx_reload),
    .rx_deskew        (rx_deskew)
  );

  top_timing u_timing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .adc_trigger      (adc_trigger),
    .run              (run),
    .trigger_external (trigger_external),
    .window_delay     (window_delay),
    .window_start_mark (window_start_mark),
    .window_stop_mark (window_stop_mark),
    .end_mark         (end_mark),
    .turn_mark        (turn_mark),
    .repeats          (repeats),
    .rx_enable        (rx_enable),
    .rx_reload        (rx_reload),
    .rx_deskew        (rx_deskew),
    .rx_nco_freq      (nco_freq),
    .rx_nco_phase     (nco_phase),
    .tg_gate          (tg_gate),
    .tg_window_start  (tg_window_start),
    .tg_period_start  (tg_period_start),
    .tg_period_end    (tg_period_end),
    .tg_run_first     (tg_run_first),
    .tg_run_last      (tg_run_last),
    .tg_half          (tg_half),
    .cfg_enable       (cfg_enable),
    .cfg_deskew       (cfg_deskew),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_nco_phase    (cfg_nco_phase),
    .cfg_nco_reload   (cfg_nco_reload),
    .running          (running),
    .stopped          (timing_stopped),
    .half             (half),
    .run_count        (run_count),
    .trigger_ignored  (trigger_ignored)
  );

  // samples go to the partitions' input registers unregistered
  assign adc_sample[0] = adc0_sample;
  assign adc_sample[1] = adc1_sample;
  assign adc_sample[2] = adc2_sample;
  assign adc_sample[3] = adc3_sample;

  // receiver partitions
  chiton_rx u_rx0 (
    .clk             (clk),
    .rst_n           (rx_rst_n[0]),
    .adc_sample      (adc_sample[0]),
    .tg_gate         (tg_gate[0]),
    .tg_window_start (tg_window_start[0]),
    .tg_period_start (tg_period_start[0]),
    .tg_period_end   (tg_period_end[0]),
    .tg_run_first    (tg_run_first[0]),
    .tg_run_last     (tg_run_last[0]),
    .tg_half         (tg_half[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_deskew      (cfg_deskew[0]),
    .cfg_nco_freq    (cfg_nco_freq[0]),
    .cfg_nco_phase   (cfg_nco_phase[0]),
    .cfg_nco_reload  (cfg_nco_reload[0]),
    .prof_rd_valid   (prof_rd_valid[0]),
    .prof_rd_ready   (prof_rd_ready[0]),
    .prof_rd_bin     (prof_rd_bin[0]),
    .prof_data_valid (prof_data_valid[0]),
    .prof_data       (prof_data[0]),
    .prof_done       (prof_done[0]),
    .prof_done_half  (prof_done_half[0]),
    .pip_valid       (pip_valid[0]),
    .pip_i           (pip_i[0]),
    .pip_q           (pip_q[0]),
    .mbist_start     (mbist_start[0]),
    .mbist_busy      (mbist_busy[0]),
    .mbist_done      (mbist_done[0]),
    .mbist_fail      (mbist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (rx_scan_out[0])
  );

  chiton_rx u_rx1 (
    .clk             (clk),
    .rst_n           (rx_rst_n[1]),
    .adc_sample      (adc_sample[1]),
    .tg_gate         (tg_gate[1]),
    .tg_window_start (tg_window_start[1]),
    .tg_period_start (tg_period_start[1]),
    .tg_period_end   (tg_period_end[1]),
    .tg_run_first    (tg_run_first[1]),
    .tg_run_last     (tg_run_last[1]),
    .tg_half         (tg_half[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_deskew      (cfg_deskew[1]),
    .cfg_nco_freq    (cfg_nco_freq[1]),
    .cfg_nco_phase   (cfg_nco_phase[1]),
    .cfg_nco_reload  (cfg_nco_reload[1]),
    .prof_rd_valid   (prof_rd_valid[1]),
    .prof_rd_ready   (prof_rd_ready[1]),
    .prof_rd_bin     (prof_rd_bin[1]),
    .prof_data_valid (prof_data_valid[1]),
    .prof_data       (prof_data[1]),
    .prof_done       (prof_done[1]),
    .prof_done_half  (prof_done_half[1]),
    .pip_valid       (pip_valid[1]),
    .pip_i           (pip_i[1]),
    .pip_q           (pip_q[1]),
    .mbist_start     (mbist_start[1]),
    .mbist_busy      (mbist_busy[1]),
    .mbist_done      (mbist_done[1]),
    .mbist_fail      (mbist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (rx_scan_out[1])
  );

  chiton_rx u_rx2 (
    .clk             (clk),
    .rst_n           (rx_rst_n[2]),
    .adc_sample      (adc_sample[2]),
    .tg_gate         (tg_gate[2]),
    .tg_window_start (tg_window_start[2]),
    .tg_period_start (tg_period_start[2]),
    .tg_period_end   (tg_period_end[2]),
    .tg_run_first    (tg_run_first[2]),
    .tg_run_last     (tg_run_last[2]),
    .tg_half         (tg_half[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_deskew      (cfg_deskew[2]),
    .cfg_nco_freq    (cfg_nco_freq[2]),
    .cfg_nco_phase   (cfg_nco_phase[2]),
    .cfg_nco_reload  (cfg_nco_reload[2]),
    .prof_rd_valid   (prof_rd_valid[2]),
    .prof_rd_ready   (prof_rd_ready[2]),
    .prof_rd_bin     (prof_rd_bin[2]),
    .prof_data_valid (prof_data_valid[2]),
    .prof_data       (prof_data[2]),
    .prof_done       (prof_done[2]),
    .prof_done_half  (prof_done_half[2]),
    .pip_valid       (pip_valid[2]),
    .pip_i           (pip_i[2]),
    .pip_q           (pip_q[2]),
    .mbist_start     (mbist_start[2]),
    .mbist_busy      (mbist_busy[2]),
    .mbist_done      (mbist_done[2]),
    .mbist_fail      (mbist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (rx_scan_out[2])
  );

  chiton_rx u_rx3 (
    .clk             (clk),
    .rst_n           (rx_rst_n[3]),
    .adc_sample      (adc_sample[3]),
    .tg_gate         (tg_gate[3]),
    .tg_window_start (tg_window_start[3]),
    .tg_period_start (tg_period_start[3]),
    .tg_period_end   (tg_period_end[3]),
    .tg_run_first    (tg_run_first[3]),
    .tg_run_last     (tg_run_last[3]),
    .tg_half         (tg_half[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_deskew      (cfg_deskew[3]),
    .cfg_nco_freq    (cfg_nco_freq[3]),
    .cfg_nco_phase   (cfg_nco_phase[3]),
    .cfg_nco_reload  (cfg_nco_reload[3]),
    .prof_rd_valid   (prof_rd_valid[3]),
    .prof_rd_ready   (prof_rd_ready[3]),
    .prof_rd_bin     (prof_rd_bin[3]),
    .prof_data_valid (prof_data_valid[3]),
    .prof_data       (prof_data[3]),
    .prof_done       (prof_done[3]),
    .prof_done_half  (prof_done_half[3]),
    .pip_valid       (pip_valid[3]),
    .pip_i           (pip_i[3]),
    .pip_q           (pip_q[3]),
    .mbist_start     (mbist_start[3]),
    .mbist_busy      (mbist_busy[3]),
    .mbist_done      (mbist_done[3]),
    .mbist_fail      (mbist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (rx_scan_out[3])
  );

  top_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .pip_valid       (pip_valid),
    .pip_i           (pip_i),
    .pip_q           (pip_q),
    .prof_done       (prof_done),
    .prof_rd_valid   (prof_rd_valid),
    .prof_rd_bin     (prof_rd_bin),
    .prof_rd_ready   (prof_rd_ready),
    .prof_data_valid (prof_data_valid),
    .prof_data       (prof_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .bist_request    (bist_request),
    .bist_ready_0    (bist_ready_0),
    .bist_ready_1    (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (buffer_read_data_0),
    .read_data_1     (buffer_read_data_1),
    .idle            (merge_idle),
    .profile_drops   (profile_drops),
    .result_drops    (result_drops),
    .dropped         (dropped)
  );

  top_pass_bus u_pass_bus (
    .clk     (clk),
    .cal_in  (cal_in),
    .cal_out (cal_out)
  );

  top_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tap_run         (tap_mbist_run),
    .status          (mbist_status),
    .active          (mbist_active),
    .timing_stopped  (timing_stopped),
    .merge_idle      (merge_idle),
    .rx_start        (mbist_start),
    .rx_busy         (mbist_busy),
    .rx_done         (mbist_done),
    .rx_fail         (mbist_fail),
    .bist_request    (bist_request),
    .bist_ready_0    (bist_ready_0),
    .bist_ready_1    (bist_ready_1),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data_0     (buffer_read_data_0),
    .read_data_1     (buffer_read_data_1)
  );

  top_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .mbist_run    (tap_mbist_run),
    .mbist_status (mbist_status)
  );

endmodule
