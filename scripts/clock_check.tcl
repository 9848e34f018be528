# clock insertion and skew at the registers of each clock, the partitions' registers by
# their clock pin and their measured latency, and every port register against the
# mean arrival of its clock
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set limit $::env(CHECK_LIMIT)
set failures 0
set out [open $::env(CHECK_REPORT) w]

proc say {out text} {
  puts $out $text
  puts $text
}

# a block's own clock latency: the mean of its registers' latency at the slow corner,
# midway between early and late, as its flow measured it on its routed layout
set view_latency {}
set views {}
if {[info exists ::env(CHECK_VIEWS)]} {
  set views $::env(CHECK_VIEWS)
}
foreach view $views {
  set found 0
  foreach line [split [read [set file [open $view]]] "\n"] {
    if {[regexp {^(\w+) clk slow registers [0-9]+ late [0-9.]+ early [0-9.]+ mid ([0-9.]+)$} $line -> block_name value]} {
      dict set view_latency $block_name $value
      incr found
    }
  }
  close $file
  if {!$found} {
    error "no latency of clk at the slow corner in $view"
  }
}

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

# own registers of each clock
set means {}
set register_clock {}
set register_arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(RM_|chiton_)|slgcp} [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    lappend ranked [list $time [get_full_name $cell]]
    dict set register_clock [get_full_name $cell] $name
    dict set register_arrival [get_full_name $cell] $time
  }
  if {![llength $times]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set means $name $mean
  say $out [format "clock %s: %d registers, insertion mean %.3f ns, %.3f to %.3f, skew %.3f ns" \
    $name [llength $times] $mean $low $high [expr {$high - $low}]]
  set ranked [lsort -real -index 0 $ranked]
  say $out [format "  earliest %s, latest %s" [lindex $ranked 0 1] [lindex $ranked end 1]]
}

# partitions: their registers sit their measured latency behind their clock pin
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![dict exists $view_latency $ref]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/clk]
  set time [arrival $pin]
  if {$time eq ""} {
    say $out "FAIL [get_full_name $cell]: no clock arrival at its clk pin"
    incr failures
    continue
  }
  set inside [expr {$time + [dict get $view_latency $ref]}]
  dict set register_clock [get_full_name $cell] clk
  dict set register_arrival [get_full_name $cell] $inside
  say $out [format "partition %s: clk pin %.3f ns, latency %.3f ns, registers at %.3f ns, %+.3f ns from the mean of clk" \
    [get_full_name $cell] $time [dict get $view_latency $ref] $inside [expr {$inside - [dict get $means clk]}]]
  if {abs($inside - [dict get $means clk]) > $limit} {
    say $out "FAIL [get_full_name $cell] is clocked more than $limit ns from the mean of clk"
    incr failures
  }
}

# port registers
# Registers on a data path to a port are found on the timing graph under the mode's case
# analysis, so scan_en and test_mode, held at 0, reach none of them. Recovery and removal
# pins are left out, because a reset fans out to most registers through a tree of its own
# and would make nearly every register a port register.
proc roles {edges} {
  lmap edge $edges {$edge role}
}

proc found {pin port} {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $::port_registers $cell]} {
    dict set ::port_registers $cell $port
    dict set ::port_cell_refs $cell [get_property [$pin instance] ref_name]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
set port_cell_refs {}
set reset_registers {}

# inputs to register data pins
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set checks [roles [get_timing_edges -to $pin]]
    # the kit's setup check at SCD has no condition, so scan_in stays timed with scan_en at 0
    if {"setup" in $checks && [get_property $pin lib_pin_name] ne "SCD"} {
      found $pin $name
    } elseif {"recovery" in $checks} {
      dict set reset_registers [get_full_name [$pin instance]] $name
    }
  }
}

# register clock pins to outputs
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[$pin is_top_level_port] || "Reg Clk to Q" ni [roles [get_timing_edges -from $pin]]} {
      continue
    }
    found $pin $name
  }
}

set reset_only 0
foreach cell [dict keys $reset_registers] {
  if {![dict exists $port_registers $cell]} {
    incr reset_only
  }
}
set unclocked {}
foreach cell [dict keys $port_registers] {
  if {![dict exists $register_arrival $cell]} {
    lappend unclocked "$cell ([dict get $port_cell_refs $cell])"
  }
}
say $out "registers on data paths to the ports under the case analysis: [dict size $port_registers], reached by resets alone and not counted: $reset_only"
if {[llength $unclocked]} {
  say $out "  left out of the clock means and not judged: [llength $unclocked], [join [lrange $unclocked 0 4] {, }]"
}
set counted 0
set worst 0.0
set worst_name ""
dict for {cell port} $port_registers {
  if {![dict exists $register_arrival $cell]} {
    continue
  }
  set clock [dict get $register_clock $cell]
  set gap [expr {[dict get $register_arrival $cell] - [dict get $means $clock]}]
  incr counted
  if {abs($gap) > abs($worst)} {
    set worst $gap
    set worst_name "$cell ($port, $clock)"
  }
  if {abs($gap) > $limit} {
    if {$failures < 20} {
      say $out [format "FAIL port register %s (%s) is %+.3f ns from the mean of %s" $cell $port $gap $clock]
    }
    incr failures
  }
}
say $out [format "port registers: %d, farthest %+.3f ns from its clock's mean (%s), limit %.3f ns" $counted $worst $worst_name $limit]
if {!$counted} {
  say $out "FAIL no port registers found"
  incr failures
}

# clocks that meet: each divided or related clock against clk
if {[dict exists $means clk]} {
  dict for {name mean} $means {
    if {$name ne "clk"} {
      say $out [format "clock %s against clk: %+.3f ns" $name [expr {$mean - [dict get $means clk]}]]
    }
  }
}

say $out "clock check [expr {$failures ? "FAILED, $failures misses" : "passed"}]"
close $out
if {$failures} {
  exit 1
}
