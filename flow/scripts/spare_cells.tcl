# spare groups on a grid over the core, kept where flops are near, then added at any flop
# that is still too far from one. Each group stands fixed on its row, so the placer works
# round it, and its flop is a scan flop on the clock, so it joins a chain like any other.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set reach [expr {round($::env(SPARE_REACH) * $micron)}]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [regexp {^sg13g2_s?df} [$master getName]]} {
    lappend flops [$inst getLocation]
  }
}

proc ::spare_near {points x y reach} {
  foreach point $points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# the row under a point, or nothing where macros and keep-outs cut the rows
proc ::spare_row {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[::spare_near $flops $x $y $reach]} {
      lappend sites [list $x $y]
    }
  }
}
foreach flop $flops {
  lassign $flop x y
  if {![::spare_near $sites $x $y $reach]} {
    lappend sites [list $x $y]
  }
}

set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set members [list \
  nand sg13g2_nand2_1 {A low B low} \
  nor sg13g2_nor2_1 {A low B low} \
  inv sg13g2_inv_1 {A low} \
  flop sg13g2_sdfrbpq_1 {D low RESET_B high}]
set cells [list tie_low $low_master {L_LO low} tie_high $high_master {L_HI high}]
foreach {role master_name pins} $members {
  lappend cells $role [$db findMaster $master_name] $pins
}
set group_width 0
foreach {role master pins} $cells {
  incr group_width [$master getWidth]
}
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set group 0
set skipped 0
foreach site $sites {
  lassign $site x y
  set row [::spare_row $block $x $y $group_width]
  if {$row eq ""} {
    incr skipped
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  set orient [$row getOrient]

  set nets [dict create low [odb::dbNet_create $block spare_${group}_low] high [odb::dbNet_create $block spare_${group}_high]]
  foreach {role master pins} $cells {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $nets $level]
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SCE] connect $scan_enable
      set hold [odb::dbNet_create $block spare_${group}_q]
      [$inst findITerm Q] connect $hold
      [$inst findITerm SCD] connect $hold
    } else {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
  }
  incr group
}
global_connect
utl::info FLW 970 "spares: $group groups of six cells, $skipped grid points off the rows"
