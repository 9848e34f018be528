foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)

set out [open $::env(HANDOFF_OUT) w]
puts $out "netlist $::env(HANDOFF_NETLIST) instances [llength [get_cells *]] ports [llength [get_ports *]]"

foreach spef $::env(HANDOFF_SPEFS) {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation }
  set unannotated -1
  regexp {Found (\d+) unannotated} $annotation -> unannotated
  puts $out "spef $spef unannotated $unannotated"
}

# each mode's constraints replace the last one's clocks
foreach sdc $::env(HANDOFF_SDCS) {
  read_sdc $sdc
  puts $out "sdc $sdc clocks [llength [all_clocks]]"
}
close $out
