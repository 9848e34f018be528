# eight chains by location from the first global placement. A chain runs its clock
# domains one after another, in SCAN_CLOCK_ORDER, and passes a lockup latch (open while
# its source clock is low) at each change of domain and before each partition it enters.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 8
set latch_master [$db findMaster sg13g2_dllrq_1]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set tie_master [$db findMaster sg13g2_tiehi]

# clock port and edge behind a register, through buffers, inverters and clock gates
proc ::scan_clock_source {net} {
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
      utl::error FLW 951 "clock net [$net getName] has no driver"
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
      utl::error FLW 952 "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  utl::error FLW 953 "clock of net [$net getName] not found within 32 cells"
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split into count groups of near equal size along one axis, then order each group
# along the other in a serpentine of two rows that starts and ends at the same side
proc ::scan_groups {insts count stripes start} {
  set primary [expr {$stripes eq "rows" ? 1 : 0}]
  set secondary [expr {1 - $primary}]
  set keyed [lmap inst $insts {list $inst {*}[::scan_centre $inst]}]
  set keyed [lsort -integer -index [expr {$primary + 1}] $keyed]
  set groups {}
  set total [llength $keyed]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set group [lrange $keyed $first $last]
    if {$stripes eq "rows"} {
      set half [expr {[llength $group] / 2}]
      set group [lsort -integer -index [expr {$primary + 1}] $group]
      set lower [lsort -integer -index [expr {$secondary + 1}] -decreasing [lrange $group 0 $half-1]]
      set upper [lsort -integer -index [expr {$secondary + 1}] -increasing [lrange $group $half end]]
      if {$start eq "low"} {
        set lower [lreverse $lower]
        set upper [lreverse $upper]
      }
      set group [concat $lower $upper]
    } else {
      set group [lsort -integer -index [expr {$secondary + 1}] -increasing $group]
    }
    lappend groups [lmap item $group {lindex $item 0}]
  }
  return $groups
}

proc ::scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 954 "net $name exists already"
  }
  return $net
}

proc ::scan_place {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a pin that carries the chain: drop its old net and join the new one
proc ::scan_join {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [::scan_new_net $block scan_lockup_release]
set lockup_tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
[$lockup_tie findITerm L_HI] connect $tie_net
set latches 0

proc ::scan_latch {block master name data gate location tie_net} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $gate
  [$latch findITerm RESET_B] connect $tie_net
  set output [::scan_new_net $block ${name}_q]
  [$latch findITerm Q] connect $output
  ::scan_place $latch $location
  return $output
}

# flops by clock and edge
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [::scan_clock_source [[$inst findITerm CLK] getNet]] clock inverted
  if {[lsearch -exact $::env(SCAN_CLOCK_ORDER) $clock] < 0} {
    utl::error FLW 955 "[$inst getName] is clocked by $clock, which SCAN_CLOCK_ORDER does not name"
  }
  dict lappend domains [list $clock $inverted] $inst
}

# A run must not end on a synchroniser's first stage. Where a chain's share of a clock
# holds first stages alone (two of jtag_tck's in one top layout), it takes a flop from the
# chain whose share has the most flops that are not first stages.
proc ::scan_not_first {flop} {
  return [expr {![regexp {\.first(\$|$)} [$flop getName]]}]
}
proc ::scan_mend_groups {groups} {
  for {set chain 0} {$chain < [llength $groups]} {incr chain} {
    set group [lindex $groups $chain]
    if {![llength $group] || [llength [lsearch -all -inline -not -regexp [lmap flop $group {$flop getName}] {\.first(\$|$)}]]} {
      continue
    }
    set donor -1
    set most 1
    for {set other 0} {$other < [llength $groups]} {incr other} {
      set count 0
      foreach flop [lindex $groups $other] {
        incr count [::scan_not_first $flop]
      }
      if {$count > $most} {
        set donor $other
        set most $count
      }
    }
    if {$donor < 0} {
      continue
    }
    set given [lindex $groups $donor]
    for {set index [expr {[llength $given] - 1}]} {![::scan_not_first [lindex $given $index]]} {incr index -1} {}
    lset groups $chain [concat $group [list [lindex $given $index]]]
    lset groups $donor [lreplace $given $index $index]
    utl::info FLW 959 "chain $chain: took [[lindex $given $index] getName] from chain $donor, since its run held synchronisers' first stages alone"
  }
  return $groups
}

# runs in chain order: falling-edge flops ahead of the rising-edge ones of their clock
set runs {}
foreach clock $::env(SCAN_CLOCK_ORDER) {
  foreach inverted {1 0} {
    if {[dict exists $domains [list $clock $inverted]]} {
      lappend runs [list $clock $inverted [::scan_mend_groups [::scan_groups [dict get $domains [list $clock $inverted]] \
        $chain_count $::env(SCAN_STRIPES) $::env(SCAN_START)]]]
    }
  }
}
set falling [lsearch -all -index 1 $runs 1]
if {[llength $falling] > 1 || ([llength $falling] == 1 && [lindex $falling 0] != 0)} {
  utl::error FLW 956 "falling-edge flops must come first in every chain, since a lockup latch ahead of them races"
}

# partitions in chain order, by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain position instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set data [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  set previous_clock ""
  set previous_gate ""
  set previous_location ""

  # the level's own flops
  foreach run $runs {
    lassign $run clock inverted groups
    set group [lindex $groups $chain]
    if {![llength $group]} {
      continue
    }
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      set data [::scan_latch $block $latch_master scan_lockup_${chain}_$latches $data $previous_gate \
        $previous_location $tie_net]
      puts $chain_file "$chain $position scan_lockup_${chain}_$latches $previous_clock"
      incr latches
      incr position
    }

    # a synchroniser's first stage never ends a run
    for {set index [expr {[llength $group] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp {\.first(\$|$)} [[lindex $group $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 958 "chain $chain: every flop of the $clock run is a synchroniser's first stage"
    }
    set group [concat [lreplace $group $index $index] [list [lindex $group $index]]]
    foreach flop $group {
      ::scan_join [$flop findITerm SCD] $data
      set data [[$flop findITerm Q] getNet]
      puts $chain_file "$chain $position [$flop getName] $clock[expr {$inverted ? " falling" : ""}]"
      incr position
    }
    set previous_clock $clock
    set previous_gate [[$flop findITerm CLK] getNet]
    set previous_location [::scan_centre $flop]
  }

  # the partitions' own chains, each entered through a lockup latch
  foreach name $partitions {
    set partition [$block findInst $name]
    set scan_in [$partition findITerm scan_in\[$chain\]]
    set box [$scan_in getBBox]
    set location [list [expr {[$box xMax] + round(2 * $micron)}] [$box yMin]]
    set data [::scan_latch $block $latch_master scan_lockup_${chain}_$latches $data $previous_gate $location $tie_net]
    puts $chain_file "$chain $position scan_lockup_${chain}_$latches $previous_clock"
    incr latches
    incr position
    ::scan_join $scan_in $data
    set scan_out [$partition findITerm scan_out\[$chain\]]
    set data [$scan_out getNet]
    if {$data eq "NULL"} {
      set data [::scan_new_net $block ${name}_scan_out_$chain]
      $scan_out connect $data
    }
    puts $chain_file "$chain $position $name/scan_in\[$chain\] clk"
    incr position
    set previous_clock clk
    set previous_gate [[$partition findITerm clk] getNet]
    set previous_location $location
  }

  # scan_out holds still outside shift: the port's tie-off gives way to an AND with scan_en,
  # and an output buffer stands between that gate and the port
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set gated [::scan_new_net $block scan_out_gated_$chain]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated
  ::scan_place $gate $previous_location
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  set port_location $previous_location
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set box [$pin getBBox]
      set port_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  ::scan_place $buffer $port_location
}
close $chain_file

# tie cells of the RTL's scan ports now drive nothing
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]] || $inst eq $lockup_tie} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
if {$latches} {
  ::scan_place $lockup_tie [::scan_centre [$block findInst scan_out_gate_0]]
} else {
  odb::dbInst_destroy $lockup_tie
  odb::dbNet_destroy $tie_net
}
global_connect

utl::info FLW 957 "scan: $chain_count chains stitched with $latches lockup latches, order in $::env(SCAN_CHAIN_FILE)"
