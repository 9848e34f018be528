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
