name,figure,value
chiton_rx,bench_input_msps,533.3
chiton_rx,cell_area_um2,382626
chiton_rx,core_area_um2,828245
chiton_rx,die_area_um2,1.07424e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.068015
chiton_rx,period_ns,7.5
chiton_rx,power_mw,47.1508
chiton_rx,setup_slack_ns,0.382507
chiton_rx,synth_cells,15088
chiton_rx,timed_endpoints,37208
chiton_rx,wire_length_um,954313
