# Spare groups for flops that detailed placement left out of reach. The groups are laid
# after the first global placement, by the flops' positions then, and some registers
# settle far from there later (the top's read registers along their capture bands). Here,
# with every cell on its final site, each flop farther than SPARE_REACH from every group's
# centre gets a group of its own: the six cells go into the free sites of a row nearest
# the flop, so that no placed cell moves, and the group's flop joins the scan chain just
# ahead of the nearest flop of the same clock, in the netlist and in the chain file.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $micron)}]

# groups by number, with their members' origins; the check takes a group's centre as
# the mean of them
set ::spare_reach_members [dict create]
set last_group -1
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> number role]} {
    dict lappend ::spare_reach_members $number [$inst getLocation]
    set last_group [expr {max($last_group, $number)}]
  } elseif {[[$inst getMaster] isSequential] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {$last_group < 0} {
  utl::error FLW 1030 "no spare group found to extend"
}
proc ::spare_reach_centres {} {
  set centres {}
  dict for {number points} $::spare_reach_members {
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list [expr {double($sx) / [llength $points]}] [expr {double($sy) / [llength $points]}]]
  }
  return $centres
}
proc ::spare_reach_distance {centres x y} {
  set best Inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}

# the flops out of reach, farthest first
proc ::spare_reach_far {flops reach} {
  set centres [::spare_reach_centres]
  set far {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [::spare_reach_distance $centres $x $y]
    if {$distance > $reach} {
      lappend far [list $flop $distance]
    }
  }
  return [lsort -real -decreasing -index 1 $far]
}

set far [::spare_reach_far $flops $reach]
if {![llength $far]} {
  utl::info FLW 1031 "spares: every flop lies within [expr {$reach / $micron}] um of a group; none added"
  return
}

# the group: as spare_cells.tcl lays it
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set cells [list tie_low $low_master {L_LO low} tie_high $high_master {L_HI high} \
  nand [$db findMaster sg13g2_nand2_1] {A low B low} \
  nor [$db findMaster sg13g2_nor2_1] {A low B low} \
  inv [$db findMaster sg13g2_inv_1] {A low} \
  flop [$db findMaster sg13g2_sdfrbpq_1] {D low RESET_B high}]
set group_width 0
foreach {role master pins} $cells {
  incr group_width [$master getWidth]
}
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# occupied spans of each row: placed cells and hard blockages
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ::spare_reach_taken [dict create]
proc ::spare_reach_occupy {y1 y2 x1 x2} {
  dict for {row_y spans} $::spare_reach_taken {
    if {$y1 < $row_y + $::spare_reach_row_height && $row_y < $y2} {
      dict lappend ::spare_reach_taken $row_y [list $x1 $x2]
    }
  }
}
set ::spare_reach_row_height $row_height
foreach row $rows {
  dict set ::spare_reach_taken [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  # a standard cell covers its own row; a macro covers every row under it
  for {set row_y [expr {$y1 - ($y1 - [[[lindex $rows 0] getBBox] yMin]) % $row_height}]} {$row_y < $y2} {incr row_y $row_height} {
    if {[dict exists $::spare_reach_taken $row_y]} {
      dict lappend ::spare_reach_taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    ::spare_reach_occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# the free span nearest (x, y) that holds the group, on the site grid of its row
proc ::spare_reach_spot {rows x y width} {
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [dict get $::spare_reach_taken $row_y]]
    set free_from [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x1 x2
      set x1 [expr {min($x1, [$box xMax])}]
      # the gap [free_from, x1) on the row's sites
      set left [expr {[$box xMin] + int(ceil(double($free_from - [$box xMin]) / $site_width)) * $site_width}]
      set right [expr {[$box xMin] + (($x1 - [$box xMin]) / $site_width) * $site_width}]
      if {$right - $left >= $width} {
        set px [expr {min(max($x, $left), $right - $width)}]
        set px [expr {[$box xMin] + (($px - [$box xMin]) / $site_width) * $site_width}]
        set distance [expr {hypot($px - $x, $row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $row_y $row]
        }
      }
      set free_from [expr {max($free_from, $x2)}]
    }
  }
  return $best
}

# the clock port behind a register's clock pin, through buffers, inverters and clock
# gates, with the number of inversions
proc ::spare_reach_clock {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set pin CLK
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set pin A
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set pin A
    } else {
      return {}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

# the chain file that the scan checks follow: the spare flop takes the position of the
# flop it goes ahead of, and the rest of that chain moves one place on. The file holds
# names as the database gives them, so its lines are split, never read as Tcl lists.
proc ::spare_reach_chain_file {next_name spare_name clock} {
  set path $::env(SCAN_CHAIN_FILE)
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set out [list [lindex $lines 0]]
  set chain ""
  set at -1
  foreach line [lrange $lines 1 end] {
    set words [split $line " "]
    if {$chain eq "" && [lindex $words 2] eq $next_name} {
      set chain [lindex $words 0]
      set at [lindex $words 1]
      lappend out [join [list $chain $at $spare_name $clock] " "]
    }
    if {$chain ne "" && [lindex $words 0] eq $chain && [lindex $words 1] >= $at} {
      lset words 1 [expr {[lindex $words 1] + 1}]
    }
    lappend out [join $words " "]
  }
  if {$chain eq ""} {
    utl::error FLW 1036 "$next_name is not in $path"
  }
  set file [open $path w]
  puts $file [join $out "\n"]
  close $file
  return [list $chain $at]
}

set added 0
set group $last_group
while {[llength $far]} {
  lassign [lindex $far 0] flop distance
  lassign [$flop getLocation] fx fy
  set spot [::spare_reach_spot $rows $fx $fy $group_width]
  if {$spot eq ""} {
    utl::error FLW 1032 "no free span holds a spare group near [$flop getName]"
  }
  lassign $spot gap px py row
  incr group
  set nets [dict create low [odb::dbNet_create $block spare_${group}_low] high [odb::dbNet_create $block spare_${group}_high]]
  set x $px
  set spare_flop ""
  foreach {role master pins} $cells {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $nets $level]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $py
    $inst setPlacementStatus FIRM
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SCE] connect $scan_enable
      set spare_flop $inst
    } else {
      $inst setDoNotTouch 1
    }
    dict lappend ::spare_reach_members $group [list $x $py]
    incr x [$master getWidth]
  }
  dict lappend ::spare_reach_taken $py [list $px $x]

  # into the chain: ahead of the nearest stitched flop of the same clock and edge
  set own_clock [list $::env(SPARE_CLOCK) 0]
  set next ""
  set next_distance Inf
  foreach candidate $flops {
    set scan_in [$candidate findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set clock_pin [$candidate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [::spare_reach_clock [$clock_pin getNet]] ne $own_clock} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set d [expr {hypot($cx - $px, $cy - $py)}]
    if {$d < $next_distance} {
      set next $candidate
      set next_distance $d
    }
  }
  if {$next eq ""} {
    utl::error FLW 1033 "no stitched flop on $::env(SPARE_CLOCK) to take spare group $group into a chain"
  }
  set chain_net [[$next findITerm SCD] getNet]
  set output [odb::dbNet_create $block spare_${group}_q]
  [$spare_flop findITerm SCD] connect $chain_net
  [$spare_flop findITerm Q] connect $output
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  lassign [::spare_reach_chain_file [$next getName] [$spare_flop getName] $::env(SPARE_CLOCK)] chain position
  incr added
  utl::info FLW 1034 [format "spare group %d at (%.2f, %.2f) for %s, %.1f um from the nearest group; chain %d at %d, ahead of %s" \
    $group [expr {double($px) / $micron}] [expr {double($py) / $micron}] [$flop getName] [expr {$distance / $micron}] \
    $chain $position [$next getName]]
  set far [::spare_reach_far $flops $reach]
}
global_connect
utl::info FLW 1035 "spares: $added groups added for flops out of reach; [expr {$group + 1}] groups in all"
