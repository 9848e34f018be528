name,figure,value
chiton_rx,bench_input_msps,533.3
chiton_rx,cell_area_um2,381541
chiton_rx,core_area_um2,828245
chiton_rx,die_area_um2,1.07424e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.104754
chiton_rx,period_ns,7.5
chiton_rx,power_mw,47.1365
chiton_rx,setup_slack_ns,0.162424
chiton_rx,synth_cells,15088
chiton_rx,timed_endpoints,37208
chiton_rx,wire_length_um,950796
chiton_top,bench_input_msps,533.3
chiton_top,cell_area_um2,547611
chiton_top,core_area_um2,6.35741e+06
chiton_top,die_area_um2,6.53202e+06
chiton_top,excepted_endpoints,378
chiton_top,exceptions,9
chiton_top,hold_slack_ns,0.09021
chiton_top,max_delays_ns,14.5
chiton_top,period_ns,7.5
chiton_top,power_mw,215.154
chiton_top,setup_slack_ns,0.114905
chiton_top,synth_cells,14740
chiton_top,timed_endpoints,48904
chiton_top,wire_length_um,3.09141e+06
