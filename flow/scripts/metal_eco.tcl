# Metal-only ECO of a routed, filled database: the change list (METAL_ECO_EDITS) ties spare
# cells into the logic through their pins alone. No cell is added, removed, moved or
# resized; only the nets whose pins change lose their wires and are routed again.
#
# Environment: METAL_ECO_ODB, METAL_ECO_EDITS, METAL_ECO_SLOW_LIBS, METAL_ECO_FAST_LIBS,
# METAL_ECO_SDC_DIR, METAL_ECO_RCX_RULES, METAL_ECO_WORK, METAL_ECO_OUT, METAL_ECO_HOLD_MARGIN,
# METAL_ECO_ATTEMPTS, METAL_ECO_TRIAL (procedures trial_open, trial_keep, trial_undo), FLOW_HOME

set work $::env(METAL_ECO_WORK)
file mkdir $work
source $::env(METAL_ECO_TRIAL)

define_corners slow fast
foreach lib $::env(METAL_ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(METAL_ECO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/scripts/kit_vias.tcl
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells and their places before the edit, for the check after it
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# spare groups: spare_N_ROLE, every input tied to the group's tie cells while unused
proc ::spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_(nand|nor|inv|flop)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  return $groups
}

proc ::spare_free {inst} {
  set group [lindex [split [$inst getName] _] 1]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set pin [[$term getMTerm] getName]
      if {[$inst getName] eq "spare_${group}_flop" && $pin in {CLK SCD SCE}} {
        continue
      }
      if {[$net getName] ni [list spare_${group}_low spare_${group}_high]} {
        return 0
      }
    }
  }
  return 1
}

proc ::center {names} {
  set block [ord::get_db_block]
  set sx 0
  set sy 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1001 "metal eco: no instance $name to anchor a spare"
    }
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]]
}

# the free spare of a role nearest the centre of the anchor instances
proc ::pick_spare {role anchors} {
  lassign [::center $anchors] x y
  set best ""
  set best_distance 0
  dict for {group members} [::spare_groups] {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    if {![::spare_free $inst] || $inst in $::used || [$inst getName] in $::skipped} {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1002 "metal eco: no free spare $role left"
  }
  lappend ::used $best
  # the group's tie wiring runs over its cells' pins, so it is routed again with the change
  set group [lindex [split [$best getName] _] 1]
  foreach level {low high} {
    ::touch [[ord::get_db_block] findNet spare_${group}_$level]
  }
  utl::info FLW 1003 [format "metal eco: %s for %s, %.1f um from its anchors" [$best getName] $role \
    [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

# pins whose nets change, and the nets touched, with their wire length before
set ::used {}
set ::skipped [expr {[info exists ::env(METAL_ECO_SKIP)] ? $::env(METAL_ECO_SKIP) : {}}]
set ::touched [dict create]
proc ::touch {net} {
  if {$net eq "NULL" || [dict exists $::touched [$net getName]]} {
    return
  }
  set wire [$net getWire]
  dict set ::touched [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# connect INST/PIN to a net, made if new; the pin's old net is touched too
proc ::wire_pin {inst pin net_name} {
  set block [ord::get_db_block]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 1005 "metal eco: [$inst getName] has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  ::touch [$term getNet]
  ::touch $net
  # spare gates stand dont_touch until used
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  $inst setDoNotTouch $held
  lappend ::pins "pin [$inst getName]/$pin $net_name"
}

# The detailed router moves neighbours of new wires. Each routed net near the change is
# held for the route: its wire is detached and its shapes stand as special wiring of the
# net, which the router keeps, and the wire goes back afterwards.
proc ::hold_neighbours {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(METAL_ECO_HOLD_MARGIN) * $micron)}]
  set region {}
  foreach name [dict keys $::touched] {
    set boxes {}
    foreach term [[$block findNet $name] getITerms] {
      set box [[$term getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
      continue
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }

  set held {}
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    set near 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          utl::error FLW 1013 "metal eco: net [$net getName] has a via that is not the technology's"
        }
        set bbox [$via getBBox]
        lappend boxes [list via $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      lappend boxes [list rect [$shape getTechLayer] $x1 $y1 $x2 $y2]
      if {!$near} {
        foreach area $region {
          lassign $area ax1 ay1 ax2 ay2
          if {$x1 <= $ax2 && $ax1 <= $x2 && $y1 <= $ay2 && $ay1 <= $y2} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    $wire detach
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[lindex $box 0] eq "rect"} {
        lassign $box kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $box kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      }
      incr held_shapes
    }
    lappend held [list $net $wire $special]
  }
  utl::info FLW 1014 "metal eco: [llength $held] nets held with $held_shapes shapes while the touched nets are routed"
  return $held
}

proc ::release_neighbours {held} {
  foreach item $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# spares that a failed route blames: one named for a pin without access, or one under a
# violation that the start did not have (the start's only ones are the partitions' supply
# pins on the top's straps)
proc ::blamed_spares {message report} {
  set block [ord::get_db_block]
  set blamed {}
  foreach {all name} [regexp -all -inline {No access point for ([^/\s]+)/} $message] {
    lappend blamed $name
  }
  if {[file exists $report]} {
    set text [read [set file [open $report]]]
    close $file
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      if {[regexp {^net:VDD inst:u_rx\d$|^net:VSS inst:u_rx\d$} [string trim $sources]]} {
        continue
      }
      set x [expr {($x1 + $x2) / 2 * [$block getDbUnitsPerMicron]}]
      set y [expr {($y1 + $y2) / 2 * [$block getDbUnitsPerMicron]}]
      set found 0
      foreach inst $::used {
        set box [$inst getBBox]
        if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] - 2000 && $y <= [$box yMax] + 2000} {
          lappend blamed [$inst getName]
          set found 1
        }
      }
      if {!$found} {
        utl::warn FLW 1015 "metal eco: a new violation at ($x1, $y1) lies by no spare in use: $sources"
        lappend blamed ""
      }
    }
  }
  return [lsort -unique $blamed]
}

# attempts: a spare whose pins the route cannot reach is left out and the change is made
# again from the start, on the next nearest spare
set attempts $::env(METAL_ECO_ATTEMPTS)
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  ::trial_open
  set ::used {}
  set ::pins {}
  set ::touched [dict create]
  global_route -start_incremental
  source $::env(METAL_ECO_EDITS)

  # the touched nets lose their wires and are routed again, the rest keep theirs
  foreach name [dict keys $::touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set held [::hold_neighbours]
  set report $work/route_drc_$attempt.rpt
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 0} message]
  set output [utl::teeStringEnd]
  ::release_neighbours $held
  set blamed [::blamed_spares $output $report]
  if {!$failed && ![llength $blamed]} {
    ::trial_keep
    file copy -force $report $work/route_drc.rpt
    break
  }
  if {$failed && ![llength $blamed]} {
    utl::error FLW 1016 "metal eco: the route failed and blames no spare: $message"
  }
  if {"" in $blamed} {
    utl::error FLW 1017 "metal eco: the route left violations by no spare in use; see $report"
  }
  utl::info FLW 1018 "metal eco: attempt $attempt: no clean route to [join $blamed {, }]; they are left out"
  ::trial_undo
  lappend ::skipped {*}$blamed
}
if {$attempt > $attempts} {
  utl::error FLW 1019 "metal eco: no clean route in $attempts attempts; left out: $::skipped"
}

set ::changes [open $work/changes.txt w]
foreach line $::pins {
  puts $::changes $line
}
foreach name $::skipped {
  puts $::changes "skipped $name"
}

set violations [check_antennas -report_file $work/antennas.rpt]
if {![string is integer -strict $violations]} {
  utl::error FLW 1006 "metal eco: check_antennas gave '$violations', not a count"
}
if {$violations != 0} {
  utl::error FLW 1007 "metal eco: $violations antenna violations on the new wires"
}
global_connect

# nothing placed may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne $now} {
    utl::warn FLW 1008 "metal eco: cell $name is new or changed: $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $::start_cells] || $changed} {
  utl::error FLW 1009 "metal eco: $changed cells new or changed, [llength [$block getInsts]] cells against [dict size $::start_cells]"
}

# change list: spares used, nets touched with their wire length before and after
set added 0
foreach inst $::used {
  puts $::changes "spare [$inst getName] [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / double($micron)}] [expr {[lindex [$inst getLocation] 1] / double($micron)}]"
}
foreach name [lsort [dict keys $::touched]] {
  set wire [[$block findNet $name] getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [dict get $::touched $name]
  set added [expr {$added + $after - $before}]
  puts $::changes [format "net %s %.2f %.2f" $name [expr {$before / double($micron)}] [expr {$after / double($micron)}]]
}
puts $::changes [format "wire added %.2f um" [expr {$added / double($micron)}]]
close $::changes
utl::info FLW 1010 [format "metal eco: %d spares used, %d nets touched, %.1f um of wire added" \
  [llength $::used] [dict size $::touched] [expr {$added / double($micron)}]]

# timing on the kit's extraction, each corner's capacitance scaled as sign-off's extraction
# scales it, in every mode
extract_parasitics -ext_model_file $::env(METAL_ECO_RCX_RULES)
write_spef $work/eco.spef
foreach {corner unit} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $work/eco.spef > $work/eco.$corner.spef
  read_spef -corner $corner $work/eco.$corner.spef
}
set ::clock_tree_built 1
foreach mode {func mbist scan_capture scan_shift} {
  if {[llength [all_clocks]]} {
    foreach port {rst_n axil_rst_n jtag_trst_n scan_en test_mode} {
      if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
      }
    }
    foreach {from to} {jtag_tck clk clk jtag_tck} {
      if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
        unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
  source $::env(METAL_ECO_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  utl::info FLW 1011 [format "metal eco %s: setup %.4f ns, hold %.4f ns, slew misses %d" $mode \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

  # the new paths: the worst through each touched net that carries one
  foreach name [lsort [dict keys $::touched]] {
    set setup [find_timing_paths -through [get_nets $name] -path_delay max]
    set hold [find_timing_paths -through [get_nets $name] -path_delay min]
    if {[llength $setup] && [llength $hold]} {
      utl::info FLW 1020 [format "metal eco %s: through %s setup %.4f ns to %s, hold %.4f ns to %s" $mode $name \
        [get_property [lindex $setup 0] slack] [get_full_name [get_property [lindex $setup 0] endpoint]] \
        [get_property [lindex $hold 0] slack] [get_full_name [get_property [lindex $hold 0] endpoint]]]
    }
  }
}
write_db $::env(METAL_ECO_OUT)
