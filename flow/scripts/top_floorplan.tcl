source flow/scripts/scan_swap.tcl

# partitions in one column east of the port strip, u_rx0 at the north
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set channel $::env(CHANNEL_WIDTH)

set x [expr {$core_left + ceil($::env(PORT_STRIP) / 0.48) * 0.48}]
set y $core_bottom
foreach index {3 2 1 0} {
  set inst [$block findInst u_rx$index]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "no partition u_rx$index"
  }
  place_macro -macro_name u_rx$index -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + double([[$inst getMaster] getHeight]) / $micron + $channel}]
}

# readout buffers upright against the east side of the column, one at each end, so that
# the middle of the column, which every wire between the north and south halves crosses,
# keeps its full width; R270 so that their pins face west to the merger
set gap $::env(BUFFER_EDGE_GAP)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "chiton_rx"} {
    continue
  }
  set width [expr {double([$master getHeight]) / $micron}]
  set height [expr {double([$master getWidth]) / $micron}]
  set x [expr {$core_right - $gap - $width}]
  if {[string match *u_buf0* [$inst getName]]} {
    set y [expr {$core_top - $gap - $height}]
  } elseif {[string match *u_buf1* [$inst getName]]} {
    set y [expr {$core_bottom + $gap}]
  } else {
    utl::error FLW 932 "unexpected macro [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R270
  $inst setPlacementStatus FIRM
}

# each partition's reset stage in a small fence on the column's west edge, level with the
# partition's rst_n pin: the stage's flop and the driver of the pin
set region_width 20.16
set region_height 11.34
foreach index {0 1 2 3} {
  set partition [$block findInst u_rx$index]
  set net [[$partition findITerm rst_n] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set stage [$block findInst "u_reset.rx_hold\[$index\]\$_DFF_P_"]
  if {$driver eq "NULL" || $stage eq "NULL"} {
    utl::error FLW 937 "no reset stage or driver for u_rx$index"
  }

  set pin_y 0
  foreach mpin [[[$partition getMaster] findMTerm rst_n] getMPins] {
    set pin_y [[lindex [$mpin getGeometry] 0] yMin]
  }
  lassign [$partition getLocation] partition_x partition_y
  set left [expr {[[$partition getBBox] xMax] + round($channel * $micron)}]
  set middle [expr {$partition_y + $pin_y}]
  set bottom [expr {$middle - round($region_height / 2 * $micron)}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / round(3.78 * $micron)) * round(3.78 * $micron)}]

  set region [odb::dbRegion_create $block reset_stage_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + round($region_width * $micron)}] \
    [expr {$bottom + round($region_height * $micron)}]
  set group [odb::dbGroup_create $region reset_stage_$index]
  $group addInst $stage
  if {$driver ne $stage} {
    $group addInst $driver
  }
  utl::info FLW 938 [format "reset stage of u_rx%d: %s and %s at x %.2f um, y %.2f um" $index [$stage getName] \
    [$driver getName] [expr {double($left) / $micron}] [expr {double($bottom) / $micron}]]
}
