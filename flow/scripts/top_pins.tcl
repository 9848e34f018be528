# converter inputs on the west edge in line with each partition's own pins; the trigger
# enters through the channel between u_rx1 and u_rx2
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bterms_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

foreach index {0 1 2 3} {
  set inst [$block findInst u_rx$index]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[string match adc_sample* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set bottom [expr {double([tcl::mathfunc::min {*}$low]) / $micron - 10.0}]
  set top [expr {double([tcl::mathfunc::max {*}$high]) / $micron + 10.0}]
  set_io_pin_constraint -region left:$bottom-$top -pin_names [bterms_matching $block "^adc${index}_sample"] -group -order
}
set lower [[[$block findInst u_rx2] getBBox] yMax]
set upper [[[$block findInst u_rx1] getBBox] yMin]
set_io_pin_constraint -region left:[expr {double($lower) / $micron}]-[expr {double($upper) / $micron}] -pin_names adc_trigger

# result stream and register bus on the east edge between the readout buffers, clock and
# reset at its centre
set below {}
set above {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "chiton_rx"} {
    lappend below [[$inst getBBox] yMax]
    lappend above [[$inst getBBox] yMin]
  }
}
set low [expr {double([tcl::mathfunc::min {*}$below]) / $micron + 10.0}]
set high [expr {double([tcl::mathfunc::max {*}$above]) / $micron - 10.0}]
set_io_pin_constraint -region right:$low-$high \
  -pin_names [bterms_matching $block {^(m_axis_|s_axil_|axil_clk$|axil_rst_n$)}]

set x [expr {double([$die xMax]) / $micron}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $micron}]
place_pin -pin_name clk -layer Metal3 -location [list $x [expr {$middle + 1.26}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $x [expr {$middle - 1.26}]] -force_to_die_boundary

# passing bus above and below the top's column, west of the readout buffers; JTAG and
# test on the south edge
set column_left [expr {double([[[$block findInst u_rx0] getBBox] xMax]) / $micron + $::env(CHANNEL_WIDTH)}]
set column_right [expr {double([$die xMax]) / $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "chiton_rx"} {
    set column_right [expr {min($column_right, double([[$inst getBBox] xMin]) / $micron - 10.0)}]
  }
}
set_io_pin_constraint -region top:$column_left-$column_right -pin_names [bterms_matching $block {^cal_in}]
set_io_pin_constraint -region bottom:$column_left-$column_right \
  -pin_names [bterms_matching $block {^(cal_out|jtag_|test_mode$|scan_en$|scan_in|scan_out)}]
