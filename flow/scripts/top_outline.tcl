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
set site 0.48
set row 3.78
set channel $::env(CHANNEL_WIDTH)
set edge_x [expr {ceil($::env(CORE_EDGE) / $site) * $site}]
set edge_y [expr {ceil($::env(CORE_EDGE) / $row) * $row}]
set strip [expr {ceil($::env(PORT_STRIP) / $site) * $site}]
set core_height [expr {ceil((4 * $partition_height + 3 * $channel) / $row) * $row}]
set column_width [expr {ceil($own_area / $::env(TOP_COLUMN_UTILIZATION) / $core_height / $site) * $site}]
set core_width [expr {ceil(($partition_width + $channel) / $site) * $site + $column_width}]

set ::env(CORE_AREA) [list [expr {$edge_x - $strip}] $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $edge_x + $core_width}] [expr {2 * $edge_y + $core_height}]]
puts [format "outline: own cells and buffers %.0f um2, top column %.2f um, core %.2f x %.2f um" \
  $own_area $column_width $core_width $core_height]
