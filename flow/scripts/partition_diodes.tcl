# the partitions' abstract carries no antenna data, so a diode goes beside each partition
# input and beside each gate that a partition output drives
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diodes 0

proc ::diode_add {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

foreach partition [$block getInsts] {
  set master [$partition getMaster]
  if {![$master isBlock] || [$master findMTerm scan_in\[0\]] eq "NULL"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $diode_width - round(1.0 * $micron)}]
      } else {
        set x [expr {[$box xMax] + round(1.0 * $micron)}]
      }
      ::diode_add $block $diode_master partition_diode_$diodes $net $x [$pin yMin]
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isOutputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        ::diode_add $block $diode_master partition_diode_$diodes $net [expr {$x + [[$gate getMaster] getWidth]}] $y
        incr diodes
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 975 "partition edges: $diodes diodes"
