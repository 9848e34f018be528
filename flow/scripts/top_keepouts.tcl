# keep-outs round the readout buffers, wider on their pin side
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "chiton_rx"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - round($halo_y * $micron), [$core xMin])}] \
    [expr {max([$box yMin] - round($halo_x * $micron), [$core yMin])}] \
    [expr {min([$box xMax] + round($halo_x * $micron), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo_x * $micron), [$core yMax])}]
}

# the channels hold repeaters alone: soft blockages keep global placement out of them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chiton_rx"} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $partitions]
set column_left [expr {[[lindex $partitions 0] xMax] + round($::env(CHANNEL_WIDTH) * $micron)}]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set blockage [odb::dbBlockage_create $block [$core xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $blockage setSoft
}
set blockage [odb::dbBlockage_create $block [[lindex $partitions 0] xMax] [$core yMin] $column_left [$core yMax]]
$blockage setSoft

# placement regions of the top's own registers, each as large as its registers need at
# REGION_DENSITY: timing generator at mid-height on the west side of the column, the bus
# stages in the north and south thirds, TAP and MBIST by the south edge. The placer keeps
# all other cells out of a region, so they stay small.
set column_right [$core xMax]
set bottom [$core yMin]
set height [expr {[$core yMax] - [$core yMin]}]
set column_width [expr {$column_right - $column_left}]
set row [expr {round(3.78 * $micron)}]
foreach {name pattern west_half centre} [list \
    timing_west {^u_timing\.} 1 [expr {$bottom + $height / 2}] \
    bus_north {^u_pass_bus\.stage_north} 0 [expr {$bottom + 5 * $height / 6}] \
    bus_south {^u_pass_bus\.stage_south} 0 [expr {$bottom + $height / 6}] \
    test_south {^u_(tap|mbist)\.} 0 {}] {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $pattern [$inst getName]] && [$master isSequential]} {
      lappend members $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    utl::error FLW 934 "region $name: no registers match $pattern"
  }
  set width [expr {$west_half ? $column_width / 2 : $column_width - round(($::env(BUFFER_EDGE_GAP) + 140.0) * $micron)}]
  set region_height [expr {int(ceil($area / $::env(REGION_DENSITY) / $width / $row)) * $row}]
  if {$centre eq ""} {
    set low [expr {$bottom + $row}]
  } else {
    set low [expr {int(($centre - $region_height / 2 - $bottom) / $row) * $row + $bottom}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $column_left $low [expr {$column_left + $width}] [expr {$low + $region_height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 933 [format "region %s: %d registers in %.1f x %.1f um" $name [llength $members] \
    [expr {double($width) / $micron}] [expr {double($region_height) / $micron}]]
}

# Each readout buffer's read register stands in a band along the buffer's pin side, since
# the macro's access time leaves under 1 ns for the wire at 6.667 ns.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "chiton_rx"} {
    continue
  }
  set members {}
  set area 0.0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [[$cell getMaster] isSequential] && [lsearch -exact $members $cell] < 0} {
        lappend members $cell
        set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 939 "no read registers at the pins of [$inst getName]"
  }
  set box [$inst getBBox]
  set site [expr {round(0.48 * $micron)}]
  set width [expr {int(ceil($area / $::env(REGION_DENSITY) / ([$box yMax] - [$box yMin]) / $site)) * $site}]
  # two registers side by side at least, or rows narrower than a scan flop stay empty
  set widest [tcl::mathfunc::max {*}[lmap cell $members {[$cell getMaster] getWidth}]]
  set width [expr {int(ceil(max($width, 2 * $widest) / double($site))) * $site}]
  set right [expr {[$core xMin] + (([$box xMin] - round($halo_y * $micron) - [$core xMin]) / $site) * $site}]
  set name "capture_[lindex [split [$inst getName] .] 1]"
  # the band holds its registers alone, or repair cells crowd a resized register out of it
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$right - $width}] [$box yMin] $right [$box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach cell $members {
    $group addInst $cell
  }
  utl::info FLW 936 [format "region %s: %d read registers in %.2f x %.1f um" $name [llength $members] \
    [expr {double($width) / $micron}] [expr {double([$box yMax] - [$box yMin]) / $micron}]]
}
