# clocks, ns
# the period of clk in func, mbist and scan capture; axil_clk is clk divided by two
set clk_period 6.667
set axil_divide 2
set tck_period 50.0
set shift_period 40.0
set setup_uncertainty 0.25
set hold_uncertainty 0.05

# offset of the outside divider, axil_clk behind clk
set axil_offset_max 0.3

# on-chip variation
set derate_early 0.95
set derate_late 1.05

# electrical
set input_driver sg13g2_buf_4
set output_load 0.010
set max_fanout 8

# port budgets against the mean clock arrival, ns
set port_min 0.0
set adc_input_max 3.0
set stream_output_max 4.1
set stream_ready_max 4.1
set axil_input_max 6.0
set axil_output_max 6.0
set cal_input_max 3.8
set cal_output_max 3.8
set jtag_input_max 10.0
set jtag_output_max 10.0

# asynchronous resets and jtag_tck crossings, ns
set reset_max 7.0
set crossing_max $clk_period

# scan ports take this share of the period in every mode
set scan_share 0.4
