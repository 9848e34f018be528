source flow/scripts/clock_attach.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read
# again before any repair
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
source flow/scripts/clock_trunk.tcl
source flow/scripts/gate_release.tcl
