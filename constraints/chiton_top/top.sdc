# clocks
if {$mode eq "scan_shift"} {
  create_clock -name clk -period $shift_period [get_ports clk]
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]
  create_generated_clock -name jtag_tck -source [get_ports clk] -divide_by 1 [get_ports jtag_tck]
  set period $shift_period
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by $axil_divide [get_ports axil_clk]
  create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
  set period $clk_period
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# axil_clk arrives up to axil_offset_max behind clk at the pins. A source latency on a
# generated clock would replace the measured one, so the offset widens the uncertainty
# of the two crossings that it shortens instead.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup $setup_uncertainty
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold [expr {$hold_uncertainty + $axil_offset_max}]
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup [expr {$setup_uncertainty + $axil_offset_max}]
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold $hold_uncertainty

# on-chip variation
set_timing_derate -early -cell_delay $derate_early
set_timing_derate -late -cell_delay $derate_late
set_timing_derate -early -net_delay $derate_early
set_timing_derate -late -net_delay $derate_late

# test controls
# test_mode and scan_en are static within a mode, so they are held at that mode's values
if {$mode in {scan_shift scan_capture}} {
  set test_mode_value 1
} else {
  set test_mode_value 0
}
if {$mode eq "scan_shift"} {
  set scan_en_value 1
} else {
  set scan_en_value 0
}
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]
if {$mode in {scan_shift scan_capture}} {
  # the tester holds every reset released through shift and capture; test_mode would
  # otherwise pass rst_n straight to the register bus's ready outputs
  set_case_analysis 1 [get_ports {rst_n axil_rst_n jtag_trst_n}]
}

# drive and load
set_driving_cell -lib_cell $input_driver -pin X [all_inputs]
set_load $output_load [all_outputs]
set_max_fanout $max_fanout [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axil [at_mean_arrival axil_clk]
set at_tck [at_mean_arrival jtag_tck]

# converters and trigger, west
set_input_delay {*}$at_clk -max $adc_input_max [get_ports adc*]
set_input_delay {*}$at_clk -min $port_min [get_ports adc*]

# result stream, east
set_output_delay {*}$at_clk -max $stream_output_max [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$at_clk -min $port_min [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$at_clk -max $stream_ready_max [get_ports m_axis_tready]
set_input_delay {*}$at_clk -min $port_min [get_ports m_axis_tready]

# register bus, east
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$at_axil -max $axil_input_max $axil_inputs
set_input_delay {*}$at_axil -min $port_min $axil_inputs
set_output_delay {*}$at_axil -max $axil_output_max $axil_outputs
set_output_delay {*}$at_axil -min $port_min $axil_outputs

# passing calibration bus, north to south
set_input_delay {*}$at_clk -max $cal_input_max [get_ports cal_in*]
set_input_delay {*}$at_clk -min $port_min [get_ports cal_in*]
set_output_delay {*}$at_clk -max $cal_output_max [get_ports cal_out*]
set_output_delay {*}$at_clk -min $port_min [get_ports cal_out*]

# JTAG, south; jtag_tdo leaves on the falling edge and is sampled on the next rising one
set_input_delay {*}$at_tck -max $jtag_input_max [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$at_tck -min $port_min [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$at_tck -max $jtag_output_max [get_ports jtag_tdo]
set_output_delay {*}$at_tck -min $port_min [get_ports jtag_tdo]

# scan
set scan_budget [expr {$scan_share * $period}]
set_input_delay {*}$at_clk -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$at_clk -min $port_min [get_ports {scan_in* scan_en}]
set_output_delay {*}$at_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min $port_min [get_ports scan_out*]

# asynchronous resets
set_input_delay {*}$at_clk $port_min [get_ports rst_n]
set_input_delay {*}$at_axil $port_min [get_ports axil_rst_n]
set_input_delay {*}$at_tck $port_min [get_ports jtag_trst_n]
# the resets are asserted asynchronously and released through two-flop synchronisers,
# so their wires are bounded rather than timed against a clock, and they have no hold check
set_max_delay $reset_max -ignore_clock_latency -from [get_ports {rst_n axil_rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n jtag_trst_n}]

# crossings between jtag_tck and clk
if {$mode ne "scan_shift"} {
  # jtag_tck is asynchronous to clk and every crossing passes a cell_sync pair, so each
  # crossing wire is bounded to one clk period and has no hold check
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
}
