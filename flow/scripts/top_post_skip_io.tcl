source flow/scripts/spare_cells.tcl

# The readout buffers' read registers settle along their capture bands only after this
# stage, so each band gets spare groups of its own, just west of it, until both of its
# edges lie within reach of a group at every height.
set bands 0
foreach region [$block getRegions] {
  if {![string match capture_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set step [expr {round(10 * $micron)}]
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
      if {[::spare_near $taken [$box xMin] $y $reach] && [::spare_near $taken [$box xMax] $y $reach]} {
        continue
      }
      set spot [::spare_spot $block [expr {[$box xMin] - $group_width - $step}] $y $group_width $taken]
      if {$spot eq ""} {
        utl::error FLW 1023 "no row has room for a spare group beside [$region getName] at y [expr {$y / $micron}]"
      }
      lassign $spot distance px py row
      ::spare_group $block $group $cells $px $py $row $clock $scan_enable
      lappend taken [list $px $py]
      incr group
      incr bands
    }
  }
}
global_connect
utl::info FLW 1024 "spare groups beside the capture bands: $bands; $group groups in all"

source flow/scripts/scan_stitch.tcl
