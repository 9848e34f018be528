# clocks
if {$mode eq "scan_shift"} {
  set period $shift_period
} else {
  set period $clk_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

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

# drive and load
set_driving_cell -lib_cell $input_driver -pin X [all_inputs]
set_load $output_load [all_outputs]
set_max_fanout $max_fanout [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# converter
set_input_delay {*}$outside -max $adc_input_max [get_ports adc_sample*]
set_input_delay {*}$outside -min $port_min [get_ports adc_sample*]

# core reset from the top's synchroniser, timed for recovery and removal
set_input_delay {*}$outside -max $reset_input_max [get_ports rst_n]
set_input_delay {*}$outside -min $port_min [get_ports rst_n]

# timing, configuration, readout request and memory test
set control_inputs [get_ports {tg_* cfg_* prof_rd_valid prof_rd_bin* mbist_start}]
set_input_delay {*}$outside -max $control_input_max $control_inputs
set_input_delay {*}$outside -min $port_min $control_inputs

# profile, point in pulse and memory test results
set result_outputs [get_ports {prof_rd_ready prof_data* prof_done* pip_* mbist_busy mbist_done mbist_fail}]
set_output_delay {*}$outside -max $result_output_max $result_outputs
set_output_delay {*}$outside -min $port_min $result_outputs

# scan
set scan_budget [expr {$scan_share * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min $port_min [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min $port_min [get_ports scan_out*]
