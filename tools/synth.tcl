# gatesyn tools/synth.tcl; settings come from the environment that tools/tools.mk sets
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend libs $lib
}
read_liberty {*}$libs
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# pads, plain clock gates and hold-only delay cells stay out of the logic; scan twins
# come in after the floorplan, so mapping uses the plain flops
set_dont_use -quiet [list sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay one to one with the RTL, at their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

set read_args [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_args -blackbox $module
}
read_rtl {*}$read_args {*}$::env(SYNTH_RTL)
link_design
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
