# setup repair on placement wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# spare groups for any flop that placement left out of their reach
source flow/scripts/spare_reach.tcl
