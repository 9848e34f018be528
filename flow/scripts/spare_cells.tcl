# spare groups on a grid over the core, kept where flops are near, then added at any flop
# that is still too far from one, and on a second grid until they reach their share of
# the cells. Each group stands fixed on its row, so the placer works round it, and its
# flop is a scan flop on the clock, so it joins a chain like any other.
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

# points of the grid shifted by half a pitch, nearest the flops first, add groups where
# the first grid leaves the share short
set extra {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
    set near 0
    foreach flop $flops {
      lassign $flop px py
      if {hypot($px - $x, $py - $y) <= $reach} {
        incr near
      }
    }
    if {$near} {
      lappend extra [list $x $y $near]
    }
  }
}
set extra [lsort -integer -decreasing -index 2 $extra]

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

# each group goes to the nearest place on a row where it fits beside the groups already
# made; rows under macros and keep-outs are cut, so a point there moves to the row's edge
set taken {}
set ::spare_blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc ::spare_spot {block x y width taken} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set px [expr {[$box xMin] + (($px - [$box xMin]) / $site_width) * $site_width}]
    set py [$box yMin]
    set clash 0
    foreach spot $taken {
      lassign $spot tx ty
      if {$ty == $py && $px < $tx + $width && $tx < $px + $width} {
        set clash 1
        break
      }
    }
    foreach area $::spare_blocked {
      lassign $area bx1 by1 bx2 by2
      if {$px < $bx2 && $bx1 < $px + $width && $py < $by2 && $by1 < $py + $height} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py $row]
    }
  }
  return $best
}

set group 0
proc ::spare_group {block group cells x y row clock scan_enable} {
  set orient [$row getOrient]
  set nets [dict create low [odb::dbNet_create $block spare_${group}_low] high [odb::dbNet_create $block spare_${group}_high]]
  foreach {role master pins} $cells {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $nets $level]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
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
}

set moved 0
foreach site $sites {
  lassign $site x y
  set spot [::spare_spot $block $x $y $group_width $taken]
  if {$spot eq ""} {
    utl::error FLW 971 "no row has room for a spare group near ([expr {$x / $micron}], [expr {$y / $micron}])"
  }
  lassign $spot distance px py row
  if {$distance > $pitch / 4} {
    incr moved
  }
  ::spare_group $block $group $cells $px $py $row $clock $scan_enable
  lappend taken [list $px $py]
  incr group
}

# more groups until the spares are the given share of the cells, counted without the
# tree and repair buffers that come later
set instances [llength [$block getInsts]]
set needed [expr {int(ceil($::env(SPARE_SHARE) * $instances / 6.0))}]
foreach site $extra {
  if {$group >= $needed} {
    break
  }
  lassign $site x y
  if {[::spare_near $taken $x $y [expr {$pitch / 3}]]} {
    continue
  }
  set spot [::spare_spot $block $x $y $group_width $taken]
  if {$spot eq ""} {
    continue
  }
  lassign $spot distance px py row
  ::spare_group $block $group $cells $px $py $row $clock $scan_enable
  lappend taken [list $px $py]
  incr group
}
# a flop that snapping left out of reach gets a group of its own
foreach flop $flops {
  lassign $flop x y
  if {[::spare_near $taken $x $y $reach]} {
    continue
  }
  set spot [::spare_spot $block $x $y $group_width $taken]
  if {$spot eq ""} {
    continue
  }
  lassign $spot distance px py row
  ::spare_group $block $group $cells $px $py $row $clock $scan_enable
  lappend taken [list $px $py]
  incr group
}
global_connect
utl::info FLW 970 "spares: $group groups of six cells ($needed wanted for the share), $moved moved to the nearest row"
