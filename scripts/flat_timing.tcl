foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics, each partition copy under its own instance
read_spef $::env(FLAT_SPEF)
foreach instance $::env(FLAT_PARTITIONS) {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# spare cells drive no load and have no parasitics, so only loaded drivers must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated: $name"
  }
}

# the constraints measure port budgets from the built tree, so they are read after the parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report $::env(FLAT_REPORT)
set out [open $report w]
puts $out [format "slack %s %s setup %.3f %.3f hold %.3f %.3f unannotated %d" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
close $out
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout} -digits 3 >> $report
