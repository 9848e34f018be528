# area of the synthesized netlist: flops at their scan twins' size, synthesis buffers left
# out since the floorplan step removes them, and a tie cell for each pin that a tie cell
# drives, since the floorplan step gives each its own
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set area 0.0
set sram_width 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_buf_} $name]} {
    continue
  }
  if {[regexp {^sg13g2_dfrbp} $name]} {
    set master [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
  }
  set copies 1
  if {[regexp {^sg13g2_tie(hi|lo)} $name]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  set area [expr {$area + $copies * $width * $height}]
  if {[$master isBlock]} {
    set sram_width $width
    set sram_height $height
  }
}

# the outline is frozen in the configuration (DIE_AREA, CORE_AREA); this reports the
# utilization that the synthesized netlist gives inside it
set core [split $::env(CORE_AREA)]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
puts [format "outline: cells and macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $area $core_width $core_height [expr {$area / ($core_width * $core_height)}]]
