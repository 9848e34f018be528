# Last fixes on the routed database. The layout is extracted with the kit's rules and cut
# resistances, and each corner's capacitance is scaled as sign-off's extraction scales it
# (1.12 at the slow corner, 0.88 at the fast one). On those parasitics the round repairs
# slew and capacitance, setup and hold in the functional mode, then hold in scan shift,
# where the TAP's clock and clk are timed in phase. Cells that the round does not change
# stay where they are, and only the touched nets are routed again. With nothing to
# repair and an empty edit list the database is written unchanged.
#
# Environment: ECO_ODB, ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_SDC_DIR (func.sdc, scan_shift.sdc),
# ECO_EDITS, ECO_RCX_RULES, ECO_WORK (scratch folder), ECO_OUT, ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN, ECO_MAX_SLEW (optional, ns), ECO_DECAP_CELLS, FILL_CELLS, FLOW_HOME,
# ECO_PARTITION_LATENCY (optional: the partition latency file that the edit list may read)

set ::eco_work $::env(ECO_WORK)
file mkdir $::eco_work

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/scripts/kit_vias.tcl
source flow/scripts/decap_runs.tcl
define_process_corner -ext_model_index 0 X

# extraction, written once nominal and read at each corner with its capacitance unit scaled
proc ::eco_parasitics {stem} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set nominal $::eco_work/$stem.spef
  write_spef $nominal
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled $::eco_work/$stem.$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $nominal > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $scaled} count] || $count != 1} {
      utl::error FLW 979 "$scaled: the capacitance unit was not scaled"
    }
    read_spef -corner $corner $scaled
  }
}

proc ::eco_functional {} {
  set ::clock_tree_built 1
  # the scan modes hold the resets released, which the functional constraints must not
  # inherit; before any constraints are read there is nothing to take off
  if {[llength [all_clocks]]} {
    foreach port {rst_n axil_rst_n jtag_trst_n} {
      if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  source $::env(ECO_SDC_DIR)/func.sdc
  set_propagated_clock [all_clocks]
  # A slew bound tighter than the library's makes repair size up the weak drivers of long
  # nets, whose delay sign-off's extraction puts well above this one's.
  if {[info exists ::env(ECO_MAX_SLEW)] && $::env(ECO_MAX_SLEW) ne ""} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  }
}

# scan shift: the functional exceptions on the TAP's crossings outlive a new SDC and are
# taken off first
proc ::eco_shift {} {
  set clocks [get_clocks -quiet jtag_tck]
  if {[llength $clocks]} {
    foreach {from to} {jtag_tck clk clk jtag_tck} {
      unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC_DIR)/scan_shift.sdc
  set_propagated_clock [all_clocks]
}

# capacitance misses at cell outputs; the SRAMs' data outputs carry a Liberty limit that
# no wire meets and that sign-off does not judge, so macros' pins are counted apart
proc ::eco_capacitance_misses {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set cells 0
  set macros 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/[^/\s]+\s.*VIOLATED} $line -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  if {$cells + $macros != [sta::max_capacitance_violation_count]} {
    utl::error FLW 989 "eco: read $cells + $macros capacitance misses of [sta::max_capacitance_violation_count]"
  }
  return [list $cells $macros]
}

# one line a mode: setup and hold, and the design-rule misses
proc ::eco_figures {label mode} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  lassign [::eco_capacitance_misses] caps macro_caps
  utl::info FLW 981 [format "eco %s %s: setup %.4f ns, hold %.4f ns, slew misses %d, capacitance misses %d (and %d at macro pins)" \
    $label $mode $setup $hold $slews $caps $macro_caps]
  return [list $setup $hold $slews $caps]
}

set block [ord::get_db_block]

# cells before the rounds, fill and decap left out, for the list of changes
proc ::eco_logic_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}
set ::eco_start [::eco_logic_cells]

# added, removed and resized cells, and the nets on their pins, into changes.txt
proc ::eco_changes {} {
  set block [ord::get_db_block]
  set now [::eco_logic_cells]
  set added {}
  set resized {}
  set removed {}
  dict for {name master} $now {
    if {![dict exists $::eco_start $name]} {
      lappend added "$name $master"
    } elseif {[dict get $::eco_start $name] ne $master} {
      lappend resized "$name [dict get $::eco_start $name] $master"
    }
  }
  dict for {name master} $::eco_start {
    if {![dict exists $now $name]} {
      lappend removed "$name $master"
    }
  }
  set nets [dict create]
  foreach entry [concat $added $resized] {
    set inst [$block findInst [lindex $entry 0]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set file [open $::eco_work/changes.txt w]
  foreach {label entries} [list added $added resized $resized removed $removed] {
    foreach entry $entries {
      puts $file "$label $entry"
    }
  }
  foreach net [lsort [dict keys $nets]] {
    puts $file "net $net"
  }
  close $file
  utl::info FLW 992 [format "eco changes: %d cells added, %d resized, %d removed, %d signal nets on their pins" \
    [llength $added] [llength $resized] [llength $removed] [dict size $nets]]
}

::eco_parasitics before
::eco_functional
lassign [::eco_figures before func] setup hold slews caps
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
::eco_shift
lassign [::eco_figures before scan_shift] shift_setup shift_hold shift_slews shift_caps
report_checks -path_delay min -format end -group_path_count 5

set edits [string trim [read [set file [open $::env(ECO_EDITS)]]]]
close $file
# a level whose slack lies under its margins is repaired too, so that it keeps that margin
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set work [expr {$edits ne "" || $setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $caps > 0 \
  || $shift_hold < $hold_margin}]

if {!$work} {
  utl::info FLW 982 "eco: nothing to repair and no edits; the database is written unchanged"
  ::eco_changes
  write_db $::env(ECO_OUT)
  exit
}

# rounds of repair until the extracted layout has no miss left, three at most
for {set round 1} {$round <= 3} {incr round} {
  # the cells as they stand, by name and master; those still so after the repairs are held
  # in place while the new and resized ones are legalised
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }

  remove_fillers
  global_route -start_incremental
  ::eco_functional
  if {$edits ne "" && $round == 1} {
    source $::env(ECO_EDITS)
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  ::eco_figures repaired func
  ::eco_shift
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # delay cells where the repair leaves a scan-shift hold miss
  set delay_cells 0
  for {set step 0} {$step < 6} {incr step} {
    set added 0
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![llength [get_pins -quiet $pin]]} {
          utl::warn FLW 983 "eco: scan_shift hold miss at port $pin gets no delay cell"
          continue
        }
        insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
          -buffer_name eco_hold_${round}_$delay_cells -net_name eco_hold_net_${round}_$delay_cells
        utl::info FLW 984 [format "eco: delay cell at %s, %s corner, slack %.3f ns" $pin $corner [get_property $path slack]]
        incr delay_cells
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
  ::eco_figures repaired scan_shift

  # only new and resized cells move
  set held {}
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set moved [expr {[llength [$block getInsts]] - [llength $held]}]
  utl::info FLW 985 "eco: [llength $held] cells held, $delay_cells delay cells; legalising the rest"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # decap back into every gap that takes one before the router runs, then the touched nets
  filler_placement $::env(ECO_DECAP_CELLS)
  decap_runs $::env(ECO_DECAP_CELLS)
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::eco_work/route_drc_$round.rpt -verbose 0

  # rerouted long nets can break the antenna rules again: repair and route once more
  for {set pass 0} {$pass < 3} {incr pass} {
    set violations [check_antennas -report_file $::eco_work/antennas_${round}_$pass.rpt]
    if {![string is integer -strict $violations]} {
      utl::error FLW 986 "eco: check_antennas gave '$violations', not a count"
    }
    utl::info FLW 987 "eco: $violations antenna violations after round $round, pass $pass"
    if {$violations == 0} {
      break
    }
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental
    detailed_route -output_drc $::eco_work/route_drc_${round}_$pass.rpt -verbose 0
  }
  if {$violations != 0} {
    utl::error FLW 988 "eco: $violations antenna violations remain"
  }
  global_connect

  # the result, extracted again, in both modes
  ::eco_parasitics round$round
  lassign [::eco_figures "after round $round" scan_shift] shift_setup shift_hold shift_slews shift_caps
  report_checks -path_delay min -format end -group_path_count 5
  ::eco_functional
  lassign [::eco_figures "after round $round" func] setup hold slews caps
  report_checks -path_delay max -format end -group_path_count 5
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $shift_hold >= 0} {
    break
  }
}
::eco_changes
write_db $::env(ECO_OUT)
