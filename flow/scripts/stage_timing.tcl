# one mode of one stage: setup at the slow corner, hold at both
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)
set stage $::env(FLOW_STAGE)

# port budgets follow the tree once it is built
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

if {$stage eq "final"} {
  read_spef $::env(FLOW_SPEF)
} elseif {$stage eq "grt"} {
  read_guides $::env(FLOW_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(FLOW_REPORT) w]
puts $out "stage $stage"
puts $out "mode $::env(FLOW_MODE)"
puts $out "setup wns slow [format %.3f [worst_slack -max -corner slow]]"
puts $out "setup tns slow [format %.3f [total_negative_slack -max -corner slow]]"
puts $out "hold wns fast [format %.3f [worst_slack -min -corner fast]]"
puts $out "hold wns slow [format %.3f [worst_slack -min -corner slow]]"
close $out
report_checks -path_delay max -corner slow -group_path_count 3 -format end >> $::env(FLOW_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $::env(FLOW_REPORT)
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $::env(FLOW_REPORT)
