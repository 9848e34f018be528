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
# view's own latency (midway between its shortest and longest tree path at the slow
# corner). The tree builder left them 0.43 to 0.53 ns early in one layout, so delay cells
# go in at each partition's clk pin until it lies within 0.1 ns of the registers' mean.
set view [file join $::env(FLOW_PARTITION_DIR) chiton_rx_slow.lib]
set text [read [set file [open $view]]]
close $file
set tree_paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND;.*?cell_rise\([^)]*\)\s*\{[^\}]*?values\("([0-9.eE+-]+)}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 944 "no $kind in $view"
  }
  lappend tree_paths $value
}
set view_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]
# both corners are loaded here, so the early arrival is the fast corner's: the view's
# latency is the slow corner's, and so are the late arrivals compared with it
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
      if {$gap <= 0.1} {
        break
      }
      set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell \
        -buffer_name ${name}_clk_delay_$partition_cells -net_name ${name}_clk_delay_net_$partition_cells]
      estimate_parasitics -placement
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      if {[::register_late_mean clk] - [::partition_arrival $name] - $view_latency < -0.1} {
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
  utl::info FLW 945 [format "%s: registers %+.3f ns from clk's mean at the slow corner (view latency %.3f ns)" $name \
    [expr {[::partition_arrival $name] + $view_latency - [::register_late_mean clk]}] $view_latency]
}
utl::info FLW 946 "partitions: $partition_cells delay cells at their clk pins"
detailed_placement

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
