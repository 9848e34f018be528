# each memory goes back onto the tree of the clock net that it left, at the root's
# polarity (through buffers and an even number of inverters), through a clock buffer of its
# own on the net whose arrival, with that buffer's delay, lies nearest MEMORY_CLOCK_LEAD ns
# ahead of the mean arrival of the level's clk registers, nearer ones first at 0.05 ns per
# 100 um. A net of another tree would change the memory's clock (a routed top once took
# the free clk for a gated one). The memories' read path binds (5.5 ns from clock to data
# at the slow corner) while their address and data inputs have nanoseconds to spare.
# Hung straight on a tree net, a memory's clock pins and their wire loaded its driver: a
# buf_1 165 um away slowed by 0.16 ns, and with it the registers below that net, which then
# lay 0.31 ns after the mean. The buffer keeps that load off the tree.
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc ::attach_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the nets of a clock's tree at the root's polarity: {net driver loads leaf}, where a leaf
# drives clock pins of sequential cells alone
proc ::attach_tree {root} {
  set found {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set clock_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        incr clock_loads
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master match kind]} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
    set driver [::attach_driver $net]
    if {!$inverted && $driver ne ""} {
      lappend found [list $net $driver $loads [expr {$loads > 0 && $clock_loads == $loads}]]
    }
  }
  return $found
}

# late arrival at a driver's output, or "" where it has none
proc ::attach_arrival {driver} {
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# mean clock arrival at the level's clk registers (macros and clock gates left out)
set times {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[regexp {^(RM_|chiton_)|slgcp} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && abs($late) < 1e6} {
    lappend times $late
  }
}
if {![llength $times]} {
  utl::error FLW 941 "no clk register has a clock arrival"
}
set ::attach_target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::env(MEMORY_CLOCK_LEAD)}]

set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry name pin root
  dict lappend memories $name [list $pin $root]
}
# the best net for a memory given the buffer's delay, base + slope per um from the driver
# to the memory: {net driver score arrival distance}
proc ::attach_choose {root x y slots base slope} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate [::attach_tree $root] {
    lassign $candidate net driver loads leaf
    if {$loads + $slots > 8} {
      continue
    }
    # a memory's own buffer, once on the tree, drives a net of it too: on that net the
    # buffer would feed itself, and the memory would lose its clock (a balanced top tree
    # once offered a buffer its own output as the nearest net)
    if {[string match memory_clock_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [::attach_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $micron}]
    set score [expr {abs($arrival + $base + $slope * $distance - $::attach_target) + 0.0005 * $distance}]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $net $driver $score $arrival $distance]
    }
  }
  return $best
}

# late arrival at a memory's first clock pin
proc ::attach_memory_arrival {inst pin} {
  estimate_parasitics -placement
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 965 "[$inst getName]/$pin has no clock arrival"
  }
  return $arrival
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
dict for {name entries} $memories {
  set inst [$block findInst $name]
  set roots [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  if {[llength $roots] != 1} {
    utl::error FLW 942 "$name took its clock pins from several nets: $roots"
  }
  set root [$block findNet [lindex $roots 0]]
  if {$root eq "NULL"} {
    utl::error FLW 943 "the clock net [lindex $roots 0] of $name is gone after the tree"
  }
  set pins [lmap entry $entries {lindex $entry 0}]

  # A memory behind a clock gate hangs on the gate's own output: the gate stands beside it
  # and drives only its tree's first buffer, and the 0.19 ns of a buffer of its own was
  # more than the readout buffers' read path could spare (-0.013 ns at the top).
  set gate [::attach_driver $root]
  if {$gate ne "" && [regexp {gcp} [[[$gate getInst] getMaster] getName]]} {
    foreach pin $pins {
      [$inst findITerm $pin] connect $root
    }
    utl::info FLW 993 [format "%s clocked straight from %s, the output of gate %s, arriving %.3f ns against a target of %.3f" \
      $name [$root getName] [[$gate getInst] getName] [::attach_memory_arrival $inst [lindex $pins 0]] $::attach_target]
    continue
  }
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # the memory's own buffer, on the best net for a first guess of its delay. Placed buffers
  # took 0.16 ns at 56 um and 0.36 ns at 691 um from their memories (buf_4, slow corner).
  set slope 0.0003
  set best [::attach_choose $root $x $y 1 0.14 $slope]
  if {$best eq ""} {
    utl::error FLW 961 "no net of the tree of [$root getName] has room for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  set buffered [odb::dbNet_create $block memory_clock_net_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm X] connect $buffered
  foreach pin $pins {
    [$inst findITerm $pin] connect $buffered
  }
  incr index

  # a second choice with the buffer's delay as placed
  for {set pass 0} {1} {incr pass} {
    lassign $best net driver score arrival distance
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set memory_arrival [::attach_memory_arrival $inst [lindex $pins 0]]
    set delay [expr {$memory_arrival - [::attach_arrival $driver]}]
    set next [::attach_choose $root $x $y 1 [expr {$delay - $slope * $distance}] $slope]
    if {$pass == 2 || [lindex $next 0] eq $net} {
      break
    }
    [$buffer findITerm A] disconnect
    set best $next
  }
  utl::info FLW 962 [format "%s clocked through %s from %s of %s's tree, arriving %.3f ns (buffer %.3f ns) against a target of %.3f, %.0f um from its clock pin" \
    $name [$buffer getName] [$net getName] [$root getName] $memory_arrival $delay $::attach_target $distance]
}
global_connect
