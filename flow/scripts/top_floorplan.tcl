source flow/scripts/scan_swap.tcl

# partitions in one column against the west edge, u_rx0 at the north
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set channel $::env(CHANNEL_WIDTH)

set y $core_bottom
foreach index {3 2 1 0} {
  set inst [$block findInst u_rx$index]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "no partition u_rx$index"
  }
  place_macro -macro_name u_rx$index -location [list $core_left $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + double([[$inst getMaster] getHeight]) / $micron + $channel}]
}

# readout buffers upright against the east side of the column, around mid-height,
# R270 so that their pins face west to the merger
set middle [expr {($core_bottom + $core_top) / 2}]
set gap $::env(BUFFER_GAP)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "chiton_rx"} {
    continue
  }
  set width [expr {double([$master getHeight]) / $micron}]
  set height [expr {double([$master getWidth]) / $micron}]
  set x [expr {$core_right - $::env(BUFFER_EDGE_GAP) - $width}]
  if {[string match *u_buf0* [$inst getName]]} {
    set y [expr {$middle + $gap / 2}]
  } elseif {[string match *u_buf1* [$inst getName]]} {
    set y [expr {$middle - $gap / 2 - $height}]
  } else {
    utl::error FLW 932 "unexpected macro [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R270
  $inst setPlacementStatus FIRM
}
