source flow/scripts/clock_attach.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read
# again before any change of the tree or repair
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axil_clk meets clk at the register file's crossings and must arrive with it. Its tree is
# small and arrives early, so delay cells go in at its root until the two means agree.
proc ::register_mean {clock} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {^(RM_|chiton_)|slgcp} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
      lappend times [expr {($late + $early) / 2}]
    }
  }
  if {![llength $times]} {
    utl::error FLW 963 "no registers of $clock with a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set block [ord::get_db_block]
set root [[$block findBTerm axil_clk] getNet]
set tolerance 0.05
set added 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
  while {$added < 24} {
    set gap [expr {[::register_mean clk] - [::register_mean axil_clk]}]
    if {$gap <= $tolerance} {
      break
    }
    set buffer [insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name axil_clk_delay]
    estimate_parasitics -placement
    if {[catch {$buffer getName} name]} {
      set name [get_full_name $buffer]
    }
    if {[::register_mean clk] - [::register_mean axil_clk] < -$tolerance} {
      # an empty name would strip every buffer, the clock tree too
      if {$name eq ""} {
        utl::error FLW 965 "no name for the delay cell just inserted"
      }
      remove_buffers $name
      estimate_parasitics -placement
      break
    }
    incr added
  }
}
utl::info FLW 964 [format "axil_clk: %d delay cells at its root, registers %.3f ns after clk's mean" \
  $added [expr {[::register_mean axil_clk] - [::register_mean clk]}]]
detailed_placement

# The partitions' registers must arrive with the top's: their clk pin's arrival plus the
# mean latency of the partition's registers at the slow corner, which the partition's flow
# measures from its routed layout (chiton_rx_latency.txt beside its views). The tree builder
# leaves the pins early, so delay cells go in at each partition's clk pin. The placement
# estimate takes the double-width trunk at the clock wire's resistance: the extracted
# layout put all four partitions 0.18 ns (0.178 to 0.187) earlier against the top's
# registers than this estimate did. The pins are therefore aimed partition_lag ns late by
# the estimate, which lands the partitions' registers 0.075 ns before the top's mean, the
# middle of the 0 to -0.15 ns band that keeps the flat reference of the port budgets.
set partition_lag 0.105
set latency_file [file join $::env(FLOW_PARTITION_DIR) chiton_rx_latency.txt]
set view_latency ""
foreach line [split [read [set file [open $latency_file]]] "\n"] {
  if {[regexp {^chiton_rx clk slow registers [0-9]+ late ([0-9.]+) } $line -> value]} {
    set view_latency $value
  }
}
close $file
if {$view_latency eq ""} {
  utl::error FLW 944 "no late latency of clk at the slow corner in $latency_file"
}
# both corners are loaded here, so the early arrival is the fast corner's: the latency is
# the slow corner's late one, and so are the arrivals compared with it
proc ::partition_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}
proc ::register_late_mean {clock} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {^(RM_|chiton_)|slgcp} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      lappend times $late
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set partition_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chiton_rx"} {
    continue
  }
  set name [$inst getName]
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
    for {set count 0} {$count < 8} {incr count} {
      set gap [expr {[::register_late_mean clk] - [::partition_arrival $name] - $view_latency}]
      if {$gap <= 0.05 - $partition_lag} {
        break
      }
      set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell \
        -buffer_name ${name}_clk_delay_$partition_cells -net_name ${name}_clk_delay_net_$partition_cells]
      estimate_parasitics -placement
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      if {[::register_late_mean clk] - [::partition_arrival $name] - $view_latency < -0.05 - $partition_lag} {
        # an empty name would strip every buffer, the clock tree too
        if {$buffer_name eq ""} {
          utl::error FLW 947 "no name for the delay cell just inserted at $name/clk"
        }
        remove_buffers $buffer_name
        estimate_parasitics -placement
        break
      }
      incr partition_cells
    }
  }
  set gap [expr {[::partition_arrival $name] + $view_latency - [::register_late_mean clk]}]
  utl::info FLW 945 [format "%s: registers %+.3f ns from clk's mean at the slow corner (latency %.3f ns)" $name \
    $gap $view_latency]
  if {$gap > $partition_lag + 0.1} {
    utl::warn FLW 948 [format "%s: registers %.3f ns after clk's mean with no delay cell at its clk pin" $name $gap]
  }
}
utl::info FLW 946 "partitions: $partition_cells delay cells at their clk pins"
detailed_placement

# Port budgets count from clk's mean, so every port register must lie within 0.3 ns of it.
# The tree builder leaves skew where the data paths gain by it: it clocked the timing
# generator's registers up to 0.36 ns after the mean, the adc_trigger register among them
# (0.38 ns at placement). Bounding the whole tree's skew raised its insertion by 0.35 ns,
# which the scan_in ports' crossings into the TAP could not spare. So each port register
# of clk that lies more than port_lead ns after the mean moves to the net of the
# tree, at the root's polarity and with room for one more load, whose arrival brings it
# nearest the mean, within 200 um of it.
set port_lead 0.2
set port_slew 0.13
proc ::port_register_cells {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set cells [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set roles [lmap edge [get_timing_edges -to $pin] {$edge role}]
      if {"setup" in $roles && [get_property $pin lib_pin_name] ne "SCD"} {
        dict set cells [get_full_name [$pin instance]] [get_full_name $port]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[$pin is_top_level_port]} {
        continue
      }
      if {"Reg Clk to Q" in [lmap edge [get_timing_edges -from $pin] {$edge role}]} {
        dict set cells [get_full_name [$pin instance]] [get_full_name $port]
      }
    }
  }
  return $cells
}
set clk_root [[$block findBTerm clk] getNet]
set micron [$block getDbUnitsPerMicron]
# registers on clk's rising edge; JTAG's and axil_clk's stay on their own trees
set clk_registers [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set clk_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set retapped 0
dict for {cell port} [::port_register_cells] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![dict exists $clk_registers $cell] || [regexp {^(RM_|chiton_)|slgcp} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set mean [::register_late_mean clk]
  set late [get_property [get_pins $cell/CLK] arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6 || $late - $mean <= $port_lead} {
    continue
  }
  lassign [$inst getLocation] x y
  set old_net [$clock_iterm getNet]
  set candidates {}
  foreach candidate [::attach_tree $clk_root] {
    lassign $candidate net driver loads leaf
    if {$net eq $old_net || $loads + 1 > 8} {
      continue
    }
    set arrival [::attach_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $micron}]
    if {$distance > 200} {
      continue
    }
    # the wire to the register, at about 0.3 ps per um (slow corner)
    set expected [expr {$arrival + 0.0003 * $distance}]
    lappend candidates [list $net [expr {abs($expected - $mean)}] $distance]
  }
  # the nearest few in time are tried in turn; one is kept only if it brings the register
  # within port_lead of the mean and every clock pin on its net keeps a slew of at most
  # port_slew at the slow corner (the buf_2 of the first choice once drove the moved
  # register 186 um away at 0.345 ns, 0.191 ns at typical against the 0.150 ns limit)
  set moved 0
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 9] {
    lassign $candidate net score distance
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set now [get_property [get_pins $cell/CLK] arrival_max_rise]
    set mean_now [::register_late_mean clk]
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    if {[string is double -strict $now] && abs($now) < 1e6 && abs($now - $mean_now) <= $port_lead && $slew <= $port_slew} {
      set moved 1
      break
    }
    $clock_iterm disconnect
    $clock_iterm connect $old_net
    estimate_parasitics -placement
  }
  if {!$moved} {
    utl::warn FLW 971 [format "port register %s (%s): %.3f ns after clk's mean, and no net of the tree within 200 um brings it nearer with a sharp edge" \
      $cell $port [expr {$late - $mean}]]
    continue
  }
  incr retapped
  utl::info FLW 972 [format "port register %s (%s): clock from %s to %s (%.0f um), %+.3f -> %+.3f ns from clk's mean, slew %.3f ns at the slow corner" \
    $cell $port [$old_net getName] [$net getName] $distance [expr {$late - $mean}] [expr {$now - $mean_now}] $slew]
}
utl::info FLW 973 "port registers: $retapped moved to an earlier net of clk's tree"

# hold in scan shift first: there the JTAG and clk trees are timed in phase, so the
# TAP's crossings into clk need delay that the functional constraints never ask for.
# The functional exceptions on those crossings outlive a new SDC, which would leave the
# crossings untimed here: they are taken off first.
foreach {from to} {jtag_tck clk clk jtag_tck} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
set ::clock_tree_built 1
source constraints/chiton_top/scan_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# the repair left u_tap.mbist_run -> u_mbist.u_run_sync.first 1.44 ns short at the slow
# corner in an earlier layout: delay cells go in at each endpoint that still misses, at
# either corner, until it holds with the margin
set ::shift_hold_cells 0
foreach corner {slow fast} {
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max 0.05 -group_path_count 50 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set added_now 0
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      if {![llength [get_pins -quiet $pin]]} {
        utl::warn FLW 968 "scan_shift hold: endpoint $pin is a port and gets no delay cell"
        continue
      }
      if {[incr ::shift_hold_at($pin)] > 4} {
        utl::warn FLW 969 "scan_shift hold: $pin still misses after four delay cells"
        continue
      }
      incr added_now
      insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name shift_hold_${::shift_hold_cells} -net_name shift_hold_net_${::shift_hold_cells}
      utl::info FLW 966 [format "scan_shift hold: delay cell at %s, %s corner, slack %.3f ns" $pin $corner [get_property $path slack]]
      incr ::shift_hold_cells
    }
    if {!$added_now} {
      break
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 967 "scan_shift hold: $::shift_hold_cells delay cells after the repair"
detailed_placement

# the scan modes hold the resets released, which the functional constraints must not inherit
unset_case_analysis [get_ports {rst_n axil_rst_n jtag_trst_n}]

set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
source flow/scripts/clock_trunk.tcl
source flow/scripts/gate_release.tcl
