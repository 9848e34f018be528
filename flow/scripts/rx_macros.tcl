# memories side by side on the north edge, R0 so their pins face south into the logic
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap $::env(SRAM_GAP)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set even [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *u_ram_even*]
set odd [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *u_ram_odd*]
if {[llength $srams] != 2 || [llength $even] != 1 || [llength $odd] != 1} {
  utl::error FLW 910 "expected u_ram_even and u_ram_odd, found [lmap inst $srams {$inst getName}]"
}

set x [expr {double([$core xMin]) / $micron + $gap}]
set top [expr {double([$core yMax]) / $micron}]
foreach name [list [lindex $even 0] [lindex $odd 0]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  place_macro -macro_name $name -location [list $x [expr {$top - $height}]] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}

# keep-outs round the memories, wider below where their pins are
foreach inst $srams {
  set box [$inst getBBox]
  set xl [expr {max([$box xMin] - round($halo_x * $micron), [$core xMin])}]
  set yl [expr {max([$box yMin] - round($halo_y * $micron), [$core yMin])}]
  set xh [expr {min([$box xMax] + round($halo_x * $micron), [$core xMax])}]
  set yh [$core yMax]
  odb::dbBlockage_create $block $xl $yl $xh $yh
}

# capture registers: flops that load the read data straight or through up to two gates
set capture {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set front [list [$iterm getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $front {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[[$cell getMaster] isSequential]} {
            dict set capture [$cell getName] $cell
          } elseif {![[$cell getMaster] isBlock]} {
            foreach out [$cell getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
}
if {[dict size $capture] == 0} {
  utl::error FLW 911 "no capture registers behind the memories' read data"
}

# the band under the memories' pins holds the capture registers alone, so the
# mixer's multipliers are kept out of it
set band_area 0.0
dict for {name cell} $capture {
  set master [$cell getMaster]
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set band_top [expr {$sram_bottom - round($halo_y * $micron)}]
set band_xl [$core xMin]
set band_xh [$core xMax]
set band_width [expr {double($band_xh - $band_xl) / $micron}]
set row 3.78
set band_height [expr {max(2, ceil($band_area / $::env(ACCUM_BAND_DENSITY) / $band_width / $row)) * $row}]
set band_bottom [expr {$band_top - round($band_height * $micron)}]

set region [odb::dbRegion_create $block accum_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $band_xl $band_bottom $band_xh $band_top
set group [odb::dbGroup_create $region accum_capture]
dict for {name cell} $capture {
  $group addInst $cell
}
utl::info FLW 912 [format "accumulator band: %d capture registers in %.1f x %.2f um" \
  [dict size $capture] $band_width $band_height]
