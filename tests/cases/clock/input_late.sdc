create_clock -name clk -period 7.5 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 1.0 -clock clk [get_ports {d scan_in}]
set_output_delay 1.0 -clock clk [get_ports q]
