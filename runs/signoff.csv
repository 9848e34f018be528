name,figure,value
chiton_rx,bench_input_msps,533.3
chiton_rx,cell_area_um2,384027
chiton_rx,core_area_um2,828245
chiton_rx,die_area_um2,1.07424e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.078202
chiton_rx,period_ns,7.5
chiton_rx,power_mw,47.2235
chiton_rx,setup_slack_ns,0.122667
chiton_rx,synth_cells,15088
chiton_rx,timed_endpoints,37208
chiton_rx,wire_length_um,955509
