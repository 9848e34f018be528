name,figure,value
chiton_rx,bench_input_msps,599.9
chiton_rx,cell_area_um2,389559
chiton_rx,core_area_um2,822199
chiton_rx,die_area_um2,1.06814e+06
chiton_rx,excepted_endpoints,0
chiton_rx,exceptions,2
chiton_rx,hold_slack_ns,0.136535
chiton_rx,period_ns,6.667
chiton_rx,power_mw,44.8824
chiton_rx,setup_slack_ns,0.220205
chiton_rx,synth_cells,14904
chiton_rx,timed_endpoints,37604
chiton_rx,wire_length_um,962497
chiton_top,bench_input_msps,599.9
chiton_top,cell_area_um2,526265
chiton_top,core_area_um2,6.32248e+06
chiton_top,die_area_um2,6.49671e+06
chiton_top,excepted_endpoints,426
chiton_top,exceptions,9
chiton_top,hold_slack_ns,0.129272
chiton_top,max_delays_ns,13.667
chiton_top,period_ns,6.667
chiton_top,power_mw,202.383
chiton_top,setup_slack_ns,0.361604
chiton_top,synth_cells,12873
chiton_top,timed_endpoints,48930
chiton_top,wire_length_um,3.14544e+06
