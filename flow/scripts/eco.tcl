# last fixes on the routed database. The level's edit list is empty until a timing or
# DRC miss needs one; with edits the changed nets are routed again incrementally.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(ECO_SPEF)

set edits [string trim [read [set file [open $::env(ECO_EDITS)]]]]
close $file
if {$edits ne ""} {
  remove_fillers
  global_route -start_incremental
  source $::env(ECO_EDITS)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).drc
  filler_placement $::env(FILL_CELLS)
  global_connect
}

report_worst_slack -max -corner slow
report_worst_slack -min -corner fast
write_db $::env(ECO_OUT)
