# Clock skew mend on the routed, extracted layout, sourced by a level's ECO edit list after
# the functional constraints are read on the extraction of each corner. It mends late
# gates at both levels and, at the top, partitions whose registers lie outside their band
# (see the second part below). Every figure is the slow corner's.
#
# The plan balances the tree through the gates: each gate's input targeted at the
# registers' target less the measured delay of the gate and its subtree. The tree builder
# does that on its own estimate, and pads a gate's input with buffers that feed only it.
# Routed and extracted, a gate's registers can then lie well off the mean: with the
# leaves' slew aim at 0.18 ns the partition's odd read gate, fed through a buf_1 and a
# buf_2 of padding, had its 64 registers 0.114 ns after the mean of the level's clk
# registers (0.030 ns at the tree's placement estimate), which broke the 0.15 ns skew
# bound.
#
# A gate whose registers' mean lies more than mend_gate_band ns after the mean of the
# level's clk registers (memories, partitions and gates left out; slow corner; extracted)
# is mended here. Its candidates: its clock pin taken from the net above one or more of
# the padding buffers, at the pin's polarity, with the buffer that then drives it at its
# own size or one or two sizes up. Each candidate is timed by the placement estimate
# before and after, and its registers' extracted mean moved by that difference; one that
# moves any other register of the level more than mend_collateral ns further from the
# level's mean is refused. A gate with no padding of its own, whose driver also clocks
# other loads, has three more kinds of candidate: its clock pin taken from the net above
# that driver, directly or through a new buffer of one to eight times the least drive,
# and the driver one or two sizes up. The
# candidate that brings the registers nearest the mean is kept if it gains at least
# 0.02 ns, and the padding left with no load is removed. A memory hung on the gate's
# output moves with it. The extraction is then read again for the ECO's repairs; the
# round's extraction after routing gives the final figures, and the level's clock check
# judges them.
#
# Tried on the extracted layouts and dropped, because the rule of thumb that judged them
# (the new driver's arrival and 0.3 ps per um of wire) missed the load that each move
# added: moving the odd read gate to any net of the free tree within 400 um (it took a
# buf_1 178 um away that also clocked 57 registers, which came 0.24 ns late); moving it
# above its buf_2 onto the buf_1 (0.05 ns later instead of 0.15 ns earlier); moving single
# registers within their gate's subtree (the top's spread rose from 0.260 to 0.335 ns).
# Sizing the gate's own cells alone, timed on the extraction, gained 0.031 ns of the
# 0.114: the gate, an X1 cell, drives its subtree's buf_16 root.

set ::mend_gate_band 0.06
set ::mend_collateral 0.02
set ::mend_sizes {1 2 4 8 16}

set ::mend_block [ord::get_db_block]

proc ::mend_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::mend_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc ::mend_is_gate {inst} {
  return [regexp {gcp} [[$inst getMaster] getName]]
}

proc ::mend_arrival {name} {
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

proc ::mend_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the clock pins of clk's registers at the rising edge, by name, with their arrivals
proc ::mend_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp {^(RM_|chiton_)|slgcp} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [::mend_arrival $name]
    if {$arrival ne ""} {
      dict set found $name $arrival
    }
  }
  if {![dict size $found]} {
    utl::error FLW 1002 "clock mend: no register of clk with a clock arrival"
  }
  return $found
}

proc ::mend_mean {arrivals pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $arrivals $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc ::mend_span {arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
}

# the buffers and inverters above a gate's clock pin that feed only it, nearest first
proc ::mend_chain {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[::mend_loads $net] != 1} {
      break
    }
    set driver [::mend_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $found
}

# a buffer or inverter 'steps' sizes up, or ""
proc ::mend_larger {inst steps} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> stem size]} {
    return ""
  }
  set index [lsearch $::mend_sizes $size]
  if {$index < 0 || $index + $steps >= [llength $::mend_sizes]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}_[lindex $::mend_sizes [expr {$index + $steps}]]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# a driver with no load left goes, and with it each buffer that fed only the one removed
proc ::mend_prune {net} {
  set removed {}
  while {[::mend_loads $net] == 0} {
    set driver [::mend_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      utl::error FLW 1003 "clock mend: [$net getName] has no load, and its driver [$inst getName] is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $removed
}

# a new buffer of 'cell' at a gate's clock pin; its name
proc ::mend_buffer {clock cell name} {
  set buffer [insert_buffer -load_pins [get_pins [::mend_iterm_name $clock]] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net]
  if {[catch {$buffer getName} buffer_name]} {
    set buffer_name [get_full_name $buffer]
  }
  # an empty name would strip every buffer, the clock tree too
  if {$buffer_name eq ""} {
    utl::error FLW 1020 "clock mend: no name for the buffer just inserted at [::mend_iterm_name $clock]"
  }
  return $buffer_name
}

# the gate's clock pin on 'net' with 'inst' at 'master' (either may be ""), and a new
# buffer of 'cell' at the pin where one is named, timed by the
# placement estimate: {gate's registers' mean, largest move of any other register away
# from the level's mean}
proc ::mend_try {clock net inst master pins base {cell ""}} {
  set old_net [$clock getNet]
  if {$net ne ""} {
    $clock disconnect
    $clock connect $net
  }
  if {$inst ne ""} {
    set old_master [$inst getMaster]
    $inst swapMaster $master
  }
  if {$cell ne ""} {
    set buffer [::mend_buffer $clock $cell mend_trial]
  }
  estimate_parasitics -placement
  set now [::mend_arrivals]
  if {$cell ne ""} {
    remove_buffers $buffer
  }
  if {$inst ne ""} {
    $inst swapMaster $old_master
  }
  if {$net ne ""} {
    $clock disconnect
    $clock connect $old_net
  }
  set own [dict create]
  foreach pin $pins {
    dict set own $pin 1
  }
  set middle [::mend_mean $base [dict keys $base]]
  set collateral 0.0
  dict for {pin arrival} $base {
    if {![dict exists $own $pin] && [dict exists $now $pin]} {
      set worse [expr {abs([dict get $now $pin] - $middle) - abs($arrival - $middle)}]
      set collateral [expr {max($collateral, $worse)}]
    }
  }
  return [list [::mend_mean $now $pins] $collateral]
}

# the edit list is sourced at the ECO's own level, whose variables must stay as they are:
# the mend runs inside a procedure
proc ::clock_mend {} {
  set extracted [::mend_arrivals]
  set mean [::mend_mean $extracted [dict keys $extracted]]
  utl::info FLW 1005 [format "clock mend: %d registers of clk, mean %.3f ns, %s (slow corner, extracted)" \
    [dict size $extracted] $mean [::mend_span $extracted]]

  # the clock pins of each gate's registers: the gate above the net of each register's
  # clock pin, through buffers and inverters
  set by_gate [dict create]
  dict for {name arrival} $extracted {
    set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
    set iterm [[$::mend_block findInst $cell] findITerm [get_property [get_pins $name] lib_pin_name]]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [::mend_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[::mend_is_gate $inst]} {
        dict lappend by_gate [$inst getName] $name
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }

  set late {}
  dict for {gate pins} $by_gate {
    set offset [expr {[::mend_mean $extracted $pins] - $mean}]
    if {$offset > $::mend_gate_band} {
      lappend late [list $gate $offset]
    }
  }

  set ::mend_gates 0
  if {[llength $late]} {
    estimate_parasitics -placement
    set base [::mend_arrivals]
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry gate offset
      set pins [dict get $by_gate $gate]
      set clock [[$::mend_block findInst $gate] findITerm CLK]
      set chain [::mend_chain $clock]
      set estimated [::mend_mean $base $pins]
      # candidates {net inst master label}: the net above the k nearest cells of the chain,
      # kept at the pin's polarity, with the cell that then drives it at its size or larger
      set candidates {}
      set inverted 0
      for {set k 1} {$k <= [llength $chain]} {incr k} {
        set skipped [lindex $chain [expr {$k - 1}]]
        if {[string match *inv* [[$skipped getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        if {$inverted} {
          continue
        }
        set net [[$skipped findITerm A] getNet]
        set driver [::mend_driver $net]
        if {$driver eq ""} {
          continue
        }
        set inst [$driver getInst]
        lappend candidates [list $net "" "" "from [$net getName]"]
        if {$k < [llength $chain]} {
          foreach steps {1 2} {
            set master [::mend_larger $inst $steps]
            if {$master ne ""} {
              lappend candidates [list $net $inst $master "from [$net getName], [$inst getName] as [$master getName]"]
            }
          }
        }
      }
      # A gate with no padding of its own shares its driver with other loads: the net above
      # that driver, and the driver one or two sizes up.
      if {![llength $chain]} {
        set driver [::mend_driver [$clock getNet]]
        if {$driver ne ""} {
          set inst [$driver getInst]
          if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL" && [::mend_driver $net] ne ""} {
              lappend candidates [list $net "" "" "from [$net getName]"]
              foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
                lappend candidates [list $net "" "" "from [$net getName] through a new $cell" $cell]
              }
            }
          }
          if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            foreach steps {1 2} {
              set master [::mend_larger $inst $steps]
              if {$master ne ""} {
                lappend candidates [list "" $inst $master "[$inst getName] as [$master getName]"]
              }
            }
          }
        }
      }
      set best ""
      foreach candidate $candidates {
        lassign $candidate net inst master label cell
        lassign [::mend_try $clock $net $inst $master $pins $base $cell] trial collateral
        set predicted [expr {$offset + $trial - $estimated}]
        utl::info FLW 1009 [format "clock mend: gate %s, candidate %s: expected %+.3f ns, others moved off the mean by %.3f ns at most" $gate $label $predicted $collateral]
        if {$collateral <= $::mend_collateral && ($best eq "" || abs($predicted) < abs([lindex $best 4]))} {
          set best [list $net $inst $master $label $predicted $collateral $cell]
        }
      }
      if {$best eq "" || abs([lindex $best 4]) > $offset - 0.02} {
        utl::warn FLW 1007 [format "clock mend: gate %s, %d registers %+.3f ns from the mean: none of %d candidates above its %d cells of padding brings them nearer" \
          $gate [llength $pins] $offset [llength $candidates] [llength $chain]]
        continue
      }
      lassign $best net inst master label predicted collateral cell
      set removed {}
      if {$net ne ""} {
        set old_net [$clock getNet]
        $clock disconnect
        $clock connect $net
      }
      if {$inst ne ""} {
        $inst swapMaster $master
      }
      if {$cell ne ""} {
        ::mend_buffer $clock $cell mend_gate_buffer_$::mend_gates
      }
      if {$net ne ""} {
        set removed [::mend_prune $old_net]
      }
      estimate_parasitics -placement
      set base [::mend_arrivals]
      incr ::mend_gates
      utl::info FLW 1008 [format "clock mend: gate %s, %d registers %+.3f ns from the mean, clock %s, expected %+.3f ns (others moved off the mean by %.3f ns at most); removed: %s" \
        $gate [llength $pins] $offset $label $predicted $collateral [join $removed " "]]
    }
    # the extraction again for the ECO's repairs; a moved pin's net keeps its old parasitics
    foreach corner {slow fast} {
      read_spef -corner $corner $::eco_work/before.$corner.spef
    }
  }
  utl::info FLW 1011 "clock mend: [llength $late] gates more than $::mend_gate_band ns late, $::mend_gates mended"

  # Partitions, at the top: their registers lie at their clk pin's arrival plus the mean
  # latency of the partition's registers (late, slow corner, from the partition's own
  # layout). The top's flow aims them 0.075 ns before the mean of the top's registers, the
  # middle of the 0 to -0.15 ns band, by the placement estimate, which it corrects by the
  # extraction's average offset; one partition can still land outside the band. One that
  # lies more than mend_partition_guard ns inside either edge is mended: an early one gets
  # a delay cell at its clk pin, of the cells below, the one whose estimated delay brings
  # its registers nearest the middle; a late one loses the buffer nearest its pin if that
  # brings it nearer the middle, and is reported otherwise.
  set ::mend_partition_middle -0.075
  set ::mend_partition_guard 0.02

  # A late partition loses the buffer nearest its clk pin when that brings its registers
  # nearer the middle: the pin and the net's antenna diodes take the buffer's input net.
  proc ::mend_partition_bypass {name offset} {
    set pin [[$::mend_block findInst $name] findITerm clk]
    set net [$pin getNet]
    set driver [::mend_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$buffer getMaster] getName]]} {
      return 0
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      return 0
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin || [$iterm isOutputSignal]} {
        continue
      }
      if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      lappend others $iterm
    }
    estimate_parasitics -placement
    set before [::mend_arrival $name/clk]
    $pin disconnect
    $pin connect $input
    estimate_parasitics -placement
    set trial [expr {$offset + [::mend_arrival $name/clk] - $before}]
    utl::info FLW 1021 [format "clock mend: partition %s, candidate without %s: expected %+.3f ns" $name [$buffer getName] $trial]
    if {abs($trial - $::mend_partition_middle) >= abs($offset - $::mend_partition_middle) - 0.02} {
      $pin disconnect
      $pin connect $net
      estimate_parasitics -placement
      return 0
    }
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $input
    }
    set removed [::mend_prune $net]
    estimate_parasitics -placement
    incr ::mend_partitions
    utl::info FLW 1022 [format "clock mend: partition %s, registers %+.3f ns from the mean, clk pin taken from %s, expected %+.3f ns; removed: %s" \
      $name $offset [$input getName] $trial [join $removed " "]]
    return 1
  }
  set ::mend_partitions 0
  if {[info exists ::env(ECO_PARTITION_LATENCY)] && $::env(ECO_PARTITION_LATENCY) ne ""} {
    set latency ""
    set file [open $::env(ECO_PARTITION_LATENCY)]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^chiton_rx clk slow registers [0-9]+ late ([0-9.]+) } $line -> value]} {
        set latency $value
      }
    }
    close $file
    if {$latency eq ""} {
      utl::error FLW 1012 "clock mend: no late latency of clk at the slow corner in $::env(ECO_PARTITION_LATENCY)"
    }
    set low [expr {-0.15 + $::mend_partition_guard}]
    set high [expr {0.0 - $::mend_partition_guard}]
    set estimated_base 0

    # every partition's offset on the extraction, before any change
    set offsets [dict create]
    set pins [dict create]
    foreach inst [$::mend_block getInsts] {
      if {[[$inst getMaster] getName] eq "chiton_rx"} {
        dict set offsets [$inst getName] [expr {[::mend_arrival [$inst getName]/clk] + $latency - $mean}]
        dict set pins [$inst getName] [::mend_arrival [$inst getName]/clk]
      }
    }
    foreach name [lsort [dict keys $offsets]] {
      set offset [dict get $offsets $name]
      utl::info FLW 1013 [format "clock mend: partition %s, registers %+.3f ns from the mean (clk pin %.3f ns, latency %.3f ns)" \
        $name $offset [dict get $pins $name] $latency]
      if {$offset > $high} {
        set estimated_base 1
        if {![::mend_partition_bypass $name $offset]} {
          utl::warn FLW 1014 [format "clock mend: partition %s, registers %+.3f ns from the mean, later than %+.3f ns" $name $offset $high]
        }
        continue
      }
      if {$offset >= $low} {
        continue
      }
      if {!$estimated_base} {
        estimate_parasitics -placement
        set estimated_base 1
      }
      set before [::mend_arrival $name/clk]
      set best ""
      foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell \
          -buffer_name ${name}_clk_mend -net_name ${name}_clk_mend_net]
        estimate_parasitics -placement
        set trial [expr {$offset + [::mend_arrival $name/clk] - $before}]
        if {[catch {$buffer getName} buffer_name]} {
          set buffer_name [get_full_name $buffer]
        }
        # an empty name would strip every buffer, the clock tree too
        if {$buffer_name eq ""} {
          utl::error FLW 1015 "clock mend: no name for the delay cell just inserted at $name/clk"
        }
        remove_buffers $buffer_name
        estimate_parasitics -placement
        utl::info FLW 1016 [format "clock mend: partition %s, candidate %s: expected %+.3f ns" $name $cell $trial]
        if {$best eq "" || abs($trial - $::mend_partition_middle) < abs([lindex $best 1] - $::mend_partition_middle)} {
          set best [list $cell $trial]
        }
      }
      lassign $best cell trial
      if {abs($trial - $::mend_partition_middle) >= abs($offset - $::mend_partition_middle) - 0.02} {
        utl::warn FLW 1017 [format "clock mend: partition %s, registers %+.3f ns from the mean: no delay cell brings them nearer the middle" $name $offset]
        continue
      }
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell -buffer_name ${name}_clk_mend -net_name ${name}_clk_mend_net
      estimate_parasitics -placement
      incr ::mend_partitions
      utl::info FLW 1018 [format "clock mend: partition %s, registers %+.3f ns from the mean, a %s at its clk pin, expected %+.3f ns" \
        $name $offset $cell $trial]
    }
    if {$estimated_base} {
      foreach corner {slow fast} {
        read_spef -corner $corner $::eco_work/before.$corner.spef
      }
    }
  }
  utl::info FLW 1019 "clock mend: $::mend_partitions partitions mended"
}
::clock_mend
