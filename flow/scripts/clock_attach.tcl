# each memory takes the nearest leaf of the register tree that has room for its two
# clock pins within the fanout limit of eight
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  set clock_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr clock_loads
      }
    }
  }
  if {$driver ne "" && $loads > 0 && $clock_loads == $loads && [$net getBTerms] eq ""
      && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net $driver $loads]
  }
}

set memories {}
foreach entry $::memory_clock_pins {
  lassign $entry name pin root
  dict lappend memories $name $pin
}
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver loads
    if {$loads + [llength $pins] > 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no leaf of the clock tree has room for $name"
  }
  lassign $best net distance
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set index [lsearch -exact -index 0 $leaves $net]
  lset leaves $index 2 [expr {[lindex $leaves $index 2] + [llength $pins]}]
  utl::info FLW 962 [format "%s clocked from leaf %s, %.0f um from its clock pin" $name [$net getName] \
    [expr {double($distance) / $micron}]]
}
