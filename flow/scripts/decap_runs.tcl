# runs of plain fill wide enough for a decap cell get decap cells instead. The filler
# placer left an 8-site gap as decap_4 and two fill_2 after an ECO round had resized and
# moved the buffer that stood there; a fresh filler placement on the same database put
# decap_8 and fill_1 there, so every run is swept after the placer.
proc decap_runs {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set decaps {}
  set plain {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 990 "decap_runs: no master $name"
    }
    if {[string match *decap* $name]} {
      lappend decaps [list [expr {[$master getWidth] / $site}] $master]
    } else {
      lappend plain [list [expr {[$master getWidth] / $site}] $master]
    }
  }
  set decaps [lsort -integer -decreasing -index 0 $decaps]
  set plain [lsort -integer -decreasing -index 0 $plain]
  set smallest [lindex $decaps end 0]

  # plain fill by row
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" || [string match *decap* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] $inst]
  }

  set swept 0
  set added 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    set run_end -1
    foreach cell [concat $cells [list {-1 0 NULL}]] {
      lassign $cell x width inst
      if {$x != $run_end && [llength $run] > 0} {
        set run_start [lindex $run 0 0]
        set sites [expr {($run_end - $run_start) / $site}]
        if {$sites >= $smallest} {
          set orient [[lindex $run 0 2] getOrient]
          foreach old $run {
            odb::dbInst_destroy [lindex $old 2]
          }
          set position $run_start
          set left $sites
          foreach choice [concat $decaps $plain] {
            lassign $choice span master
            while {$span <= $left} {
              set new [odb::dbInst_create $block $master decap_run_${y}_$position]
              $new setOrient $orient
              $new setLocation $position $y
              $new setPlacementStatus PLACED
              $new setSourceType DIST
              set position [expr {$position + $span * $site}]
              set left [expr {$left - $span}]
              incr added
            }
          }
          incr swept
        }
        set run {}
      }
      if {$inst eq "NULL"} {
        break
      }
      lappend run $cell
      set run_end [expr {$x + $width}]
    }
  }
  utl::info FLW 991 "decap_runs: $swept runs of plain fill refilled with $added cells"
}
