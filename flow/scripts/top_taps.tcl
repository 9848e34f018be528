# three VDD and three VSS taps on TopMetal2 over the top's column at each of the north
# and south edges, each on a TopMetal1 strap of its own net; they are the supplies' only pins
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set via [$tech findVia TopVia2EWNS]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set column_left [expr {[[[$block findInst u_rx0] getBBox] xMax] + round($::env(CHANNEL_WIDTH) * $micron)}]
# each tap reaches 20 um into its strap, 5.2 um short of the first TopMetal2 strap
set depth [expr {round(20.0 * $micron)}]
set pitch [expr {round(2.2 * $micron)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set swire [lindex [$net getSWires] 0]
  set straps {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box xMin] >= $column_left \
          && [$box yMin] <= [$core yMin] + $depth && [$box yMax] >= [$core yMax] - $depth} {
      lappend straps $box
    }
  }
  set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
  if {[llength $straps] < 3} {
    utl::error FLW 940 "only [llength $straps] full TopMetal1 straps of $net_name in the column"
  }
  set step [expr {([llength $straps] - 1) / 2.0}]
  foreach index [list 0 [expr {round($step)}] [expr {[llength $straps] - 1}]] {
    set strap [lindex $straps $index]
    set low [$strap yMin]
    set high [$strap yMax]
    foreach {edge_low edge_high on_low on_high} [list [$die yMin] [expr {$low + $depth}] $low [expr {$low + $depth}] \
                                                     [expr {$high - $depth}] [$die yMax] [expr {$high - $depth}] $high] {
      odb::dbSBox_create $swire $tm2 [$strap xMin] $edge_low [$strap xMax] $edge_high STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tm2 [$strap xMin] $edge_low [$strap xMax] $edge_high
      $pin setPlacementStatus FIRM
      for {set x [expr {[$strap xMin] + $pitch / 2}]} {$x + $pitch / 2 <= [$strap xMax]} {incr x $pitch} {
        for {set y [expr {$on_low + $pitch / 2}]} {$y + $pitch / 2 <= $on_high} {incr y $pitch} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
    }
  }
}

# the partitions' TopMetal1 straps are bridged across the channels between them, so that
# the column of partitions also carries current north and south
set partition_master [[ord::get_db] findMaster chiton_rx]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $partitions]
set bridges 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set swire [lindex [[$block findNet [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]] getSWires] 0]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $tm1} {
        continue
      }
      foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
        lassign [$lower getLocation] x lower_y
        lassign [$upper getLocation] upper_x upper_y
        odb::dbSBox_create $swire $tm1 [expr {$x + [$box xMin]}] [expr {$lower_y + [$box yMax]}] \
          [expr {$x + [$box xMax]}] [expr {$upper_y + [$box yMin]}] STRIPE
        incr bridges
      }
    }
  }
}
utl::info FLW 944 "$bridges TopMetal1 bridges across the channels between partitions"
