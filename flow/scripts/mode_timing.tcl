# one mode at the slow corner, wires estimated from placement
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set mode $::env(FLOW_MODE)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set out [open $report w]
puts $out "mode $mode"
puts $out "wns [format %.3f [worst_slack -max]]"
puts $out "tns [format %.3f [total_negative_slack -max]]"
puts $out "hold wns [format %.3f [worst_slack -min]]"
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3 >> $report
