# decap in every gap that takes one, ahead of the router so that it routes around
# them; plain fill closes the gaps that are too narrow for a decap cell
source flow/scripts/decap_runs.tcl
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
decap_runs {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
