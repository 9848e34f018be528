# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 across the whole die, clear of the taps' band at the north and south. Its
# pitch divides the partitions' pitch, because each partition's own TopMetal2 fill leaves
# bands free at these heights (flow.mk gives the fill the same numbers). TopMetal1 up and down the column and channel carries the
# current from the taps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_master [[ord::get_db] findMaster chiton_rx]
set partition_pitch [expr {double([$partition_master getHeight]) / $micron + $::env(CHANNEL_WIDTH)}]
set tm2_pitch [expr {$partition_pitch / $::env(TM2_STRAP_REPEATS)}]
set tm2_spacing [expr {$tm2_pitch / 2 - $::env(TM2_STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strip [expr {ceil($::env(PORT_STRIP) / 0.48) * 0.48}]
# every ampere of the partitions runs north and south in these straps, 20 of each 48 um per
# rail
add_pdn_stripe -grid core -layer TopMetal1 -width 20.0 -spacing 4.0 -pitch 48.0 -offset [expr {16.0 + $strip}]

# the port strip's rows, which the partitions' halo leaves 5.28 um wide, take a narrow
# pair of their own
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 1.64 -pitch 24.0 -offset 0.0 -number_of_straps 1

# as many pairs as end the taps' band short of the north edge, as they do at the south
set core_height [expr {double([$core yMax] - [$core yMin]) / $micron}]
set pair [expr {2 * $::env(TM2_STRAP_WIDTH) + $tm2_spacing}]
set pairs [expr {int(floor(($core_height - 2 * $::env(TM2_STRAP_OFFSET) - $pair) / $tm2_pitch)) + 1}]
# the grid's offset goes to a strap's centre line, the setting to its lower edge
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_STRAP_WIDTH) -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset [expr {$::env(TM2_STRAP_OFFSET) + $::env(TM2_STRAP_WIDTH) / 2}] \
  -number_of_straps $pairs
# the stacks down to the rails stay narrow under the wide straps, so that Metal2 to Metal5
# keep their tracks there
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined from TopMetal2. Their
# grid repeats those straps where they lie, so that the column's own TopMetal1 stays off them.
set partition [[ord::get_db] findMaster chiton_rx]
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
        set strap_width [expr {double([$box xMax] - [$box xMin]) / $micron}]
      }
    }
  }
  set first([$mterm getSigType]) [tcl::mathfunc::min {*}[lsort -real $centres]]
  set strap_pitch [expr {[lindex [lsort -real $centres] 1] - [lindex [lsort -real $centres] 0]}]
}
set starts [expr {$first(POWER) < $first(GROUND) ? "POWER" : "GROUND"}]
set strap_offset [tcl::mathfunc::min $first(POWER) $first(GROUND)]
set strap_spacing [expr {abs($first(POWER) - $first(GROUND)) - $strap_width}]
define_pdn_grid -name partition -macro -cells chiton_rx -grid_over_boundary
add_pdn_stripe -grid partition -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with $starts
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# readout buffers stand upright, so their Metal4 supply pins run across: TopMetal1 crosses
# them, VDD within reach of both VDD! and VDDARRAY!
define_pdn_grid -name buffer -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid buffer -layer TopMetal1 -width 14.0 -spacing 6.0 -pitch 40.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid buffer -layers {Metal4 TopMetal1}
add_pdn_connect -grid buffer -layers {TopMetal1 TopMetal2}
