foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# the model would count the clocks' source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIB)

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# own timing at the ports, in the terms of the model's arcs: inputs against registers with
# the outputs free, then outputs from registers with the inputs free, each port delay zero
# against its own clock and without uncertainty
set port_clocks {}
set sdc [open $::env(VIEWS_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
    dict set port_clocks "$direction $port" $clock
  }
}
close $sdc

set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to -setup 0
    set_clock_uncertainty -from $from -to $to -hold 0
  }
}

set out [open $::env(VIEWS_PORTS) w]
foreach measured {input output} {
  foreach key [dict keys $port_clocks] {
    lassign $key direction port
    set clock [get_clocks [dict get $port_clocks $key]]
    unset_${direction}_delay -clock $clock [get_ports $port]
    if {$direction eq $measured} {
      set_${direction}_delay 0 -clock $clock [get_ports $port]
    }
  }
  foreach key [lsort [dict keys $port_clocks]] {
    lassign $key direction port
    if {$direction ne $measured} continue
    set clock [dict get $port_clocks $key]
    set port_object [get_ports $port]
    puts $out [format "%s %s %s %.4f %s %s" $direction $port $clock [get_property [get_clocks $clock] period] \
      [get_property $port_object slack_max] [get_property $port_object slack_min]]
  }
}
close $out
