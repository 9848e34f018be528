# converter input on the west edge, every other port on the east, clock and reset at its centre
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match adc_sample* $name]} {
    lappend west $name
  } elseif {$name ni {clk rst_n}} {
    lappend east $name
  }
}
set_io_pin_constraint -region left:* -pin_names $west -group -order
set_io_pin_constraint -region right:* -pin_names [lsort -dictionary $east]

set x [expr {double([$die xMax]) / $micron}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $micron}]
place_pin -pin_name clk -layer Metal3 -location [list $x [expr {$middle + 1.26}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $x [expr {$middle - 1.26}]] -force_to_die_boundary
