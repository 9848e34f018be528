name,figure,value
chiton_rx,bench_input_msps,599.9
chiton_rx,cell_area_um2,383894
chiton_rx,core_area_um2,822199
chiton_rx,die_area_um2,1.06814e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.148494
chiton_rx,period_ns,6.667
chiton_rx,power_mw,52.3303
chiton_rx,setup_slack_ns,0.530214
chiton_rx,synth_cells,14501
chiton_rx,timed_endpoints,37216
chiton_rx,wire_length_um,909906
chiton_top,bench_input_msps,599.9
chiton_top,cell_area_um2,584277
chiton_top,core_area_um2,6.32248e+06
chiton_top,die_area_um2,6.49671e+06
chiton_top,excepted_endpoints,394
chiton_top,exceptions,9
chiton_top,hold_slack_ns,0.127381
chiton_top,max_delays_ns,13.667
chiton_top,period_ns,6.667
chiton_top,power_mw,239.979
chiton_top,setup_slack_ns,0.09036
chiton_top,synth_cells,14218
chiton_top,timed_endpoints,48972
chiton_top,wire_length_um,3.19617e+06
