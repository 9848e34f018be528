# partitions in one column at the west with channels between them, a channel, then the
# top's own column, as wide as its cells and buffers need at the column's utilization
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set own_area 0.0
set partition_width 0.0
set partition_height 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  if {$name eq "chiton_rx"} {
    set partition_width $width
    set partition_height $height
    incr partitions
    continue
  }
  if {[regexp {^sg13g2_buf_} $name]} {
    continue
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
  if {[regexp {^sg13g2_dfrbp} $name]} {
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
    set width [expr {double([$twin getWidth]) / $micron}]
  }
  set own_area [expr {$own_area + $copies * $width * $height}]
}
if {$partitions != 4} {
  utl::error FLW 930 "expected four chiton_rx partitions, found $partitions"
}

# the core reaches further west than the die edge's margin by the port strip, a few rows
# beside the partitions for the converter inputs' buffers and diodes
# the outline is frozen in the configuration (DIE_AREA, CORE_AREA); this reports the top
# column's width and the utilization that the synthesized netlist gives in it
set core [split $::env(CORE_AREA)]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set strip [expr {ceil($::env(PORT_STRIP) / 0.48) * 0.48}]
set column_width [expr {$core_width - $strip - ceil(($partition_width + $::env(CHANNEL_WIDTH)) / 0.48) * 0.48}]
puts [format "outline: own cells and buffers %.0f um2, top column %.2f um (utilization %.3f), core %.2f x %.2f um" \
  $own_area $column_width [expr {$own_area / ($column_width * $core_height)}] $core_width $core_height]
