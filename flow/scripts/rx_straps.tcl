# Metal5 straps across the core, VDD and VSS in turn, each in the middle of a row so that
# it stays clear of the rails' via stacks, and joined by TopVia1 arrays to every TopMetal1
# strap of its net that it crosses; they stop short of the memories, whose own grid
# carries Metal5 over them
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set cut [$tech findLayer TopVia1]
set width [expr {round(2.0 * $micron)}]
set row [expr {round(3.78 * $micron)}]
set pitch [expr {11 * $row}]
set clearance [expr {round(4.0 * $micron)}]

# a via as wide as the TopMetal1 strap and as tall as the Metal5 strap, cut 0.42 at a
# pitch of 0.84
proc ::strap_via {block metal5 cut topmetal1 span height} {
  set name "strap_via_${span}_$height"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set size 420
  set pitch 840
  set columns [expr {($span - 2 * 750 + 840 - 420) / $pitch}]
  set rows [expr {($height - 2 * 310 + 840 - 420) / $pitch}]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $metal5
  $params setCutLayer $cut
  $params setTopLayer $topmetal1
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing [expr {$pitch - $size}]
  $params setYCutSpacing [expr {$pitch - $size}]
  $params setNumCutCols [expr {max(1, $columns)}]
  $params setNumCutRows [expr {max(1, $rows)}]
  $params setXBottomEnclosure 100
  $params setYBottomEnclosure 100
  $params setXTopEnclosure 420
  $params setYTopEnclosure 420
  $via setViaParams $params
  return $via
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getBBox]
  }
}

set straps 0
set vias 0
foreach net_name {VDD VSS} rows {2 7} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set columns {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
      lappend columns $box
    }
  }
  for {set y [expr {[$core yMin] + $rows * $row + ($row - $width) / 2}]} {$y + $width <= [$core yMax]} {incr y $pitch} {
    set top [expr {$y + $width}]

    # segments between the memories
    set segments [list [list [$core xMin] [$core xMax]]]
    foreach memory $memories {
      if {$top + $clearance <= [$memory yMin] || $y - $clearance >= [$memory yMax]} {
        continue
      }
      set left [expr {[$memory xMin] - $clearance}]
      set right [expr {[$memory xMax] + $clearance}]
      set cut {}
      foreach segment $segments {
        lassign $segment from to
        if {$to <= $left || $from >= $right} {
          lappend cut $segment
          continue
        }
        if {$from < $left} {
          lappend cut [list $from $left]
        }
        if {$to > $right} {
          lappend cut [list $right $to]
        }
      }
      set segments $cut
    }

    # a piece that crosses no strap of its net is left out
    foreach segment $segments {
      lassign $segment from to
      set cuts {}
      foreach column $columns {
        if {[$column xMax] <= $from || [$column xMin] >= $to || [$column yMin] > $y || [$column yMax] < $top} {
          continue
        }
        lappend cuts [expr {([$column xMin] + [$column xMax]) / 2}] [expr {[$column xMax] - [$column xMin]}]
      }
      if {![llength $cuts]} {
        continue
      }
      odb::dbSBox_create $swire $metal5 $from $y $to $top STRIPE
      incr straps
      foreach {x span} $cuts {
        odb::dbSBox_create $swire [::strap_via $block $metal5 $cut $topmetal1 $span $width] $x [expr {$y + $width / 2}] STRIPE
        incr vias
      }
    }
  }
}
utl::info FLW 980 "power: $straps Metal5 straps across the core, $vias TopVia1 arrays"
