# the outline follows the synthesized area: flops at their scan twins' size, synthesis
# buffers left out since the floorplan step removes them, and a tie cell for each pin
# that a tie cell drives, since the floorplan step gives each its own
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

# two memories side by side along the north edge, a gap at each side and between them
set site 0.48
set row 3.78
set gap $::env(SRAM_GAP)
set core_width [expr {ceil((2 * $sram_width + 3 * $gap) / $site) * $site}]
set core_height [expr {ceil($area / $::env(FLOORPLAN_UTILIZATION) / $core_width / $row) * $row}]
set edge_x [expr {ceil($::env(CORE_EDGE) / $site) * $site}]
set edge_y [expr {ceil($::env(CORE_EDGE) / $row) * $row}]

set ::env(CORE_AREA) [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $edge_x + $core_width}] [expr {2 * $edge_y + $core_height}]]
puts [format "outline: cells and macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $area $core_width $core_height [expr {$area / ($core_width * $core_height)}]]
