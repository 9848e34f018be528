name,figure,value
chiton_rx,bench_input_msps,599.9
chiton_rx,cell_area_um2,392979
chiton_rx,core_area_um2,822199
chiton_rx,die_area_um2,1.06814e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.140367
chiton_rx,period_ns,6.667
chiton_rx,power_mw,45.0925
chiton_rx,setup_slack_ns,0.268947
chiton_rx,synth_cells,15237
chiton_rx,timed_endpoints,37620
chiton_rx,wire_length_um,976488
chiton_top,bench_input_msps,599.9
chiton_top,cell_area_um2,532064
chiton_top,core_area_um2,6.32248e+06
chiton_top,die_area_um2,6.49671e+06
chiton_top,excepted_endpoints,394
chiton_top,exceptions,9
chiton_top,hold_slack_ns,0.119093
chiton_top,max_delays_ns,13.667
chiton_top,period_ns,6.667
chiton_top,power_mw,204.153
chiton_top,setup_slack_ns,0.22339
chiton_top,synth_cells,12870
chiton_top,timed_endpoints,49036
chiton_top,wire_length_um,3.04327e+06
