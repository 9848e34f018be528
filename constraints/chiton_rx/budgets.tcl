# clocks, ns
set clk_period 6.667
set shift_period 40.0
set setup_uncertainty 0.25
set hold_uncertainty 0.05

# on-chip variation
set derate_early 0.95
set derate_late 1.05

# electrical
set input_driver sg13g2_buf_4
set output_load 0.010
set max_fanout 8

# port budgets against the mean clock arrival, ns
set port_min 0.0
set adc_input_max 3.5
set reset_input_max 2.5
set control_input_max 4.0
set result_output_max 4.4

# scan ports take this share of the period in every mode
set scan_share 0.4
