read_liberty $::env(HANDOFF_LIB)

set out [open $::env(HANDOFF_OUT) w]
set cell [get_lib_cells -quiet */$::env(HANDOFF_CELL)]
if {$cell eq ""} {
  puts $out "cell missing"
  close $out
  exit 1
}
set pins [get_lib_pins -quiet */$::env(HANDOFF_CELL)/*]
puts $out "cell [get_full_name $cell] pins [llength $pins]"

# the model in a one-cell design, timed as the level's own ports were
if {[info exists ::env(HANDOFF_WRAPPER)] && $::env(HANDOFF_WRAPPER) ne ""} {
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_model
  read_sdc $::env(HANDOFF_WRAPPER_SDC)
  set_propagated_clock [all_clocks]
  set ports [open $::env(HANDOFF_PORTS)]
  set port_clocks {}
  foreach line [split [read $ports] "\n"] {
    if {$line ne ""} {
      lassign $line direction port clock period
      dict set port_clocks "$direction $port" [list $clock $period]
    }
  }
  close $ports
  foreach measured {input output} {
    dict for {key value} $port_clocks {
      lassign $key direction port
      lassign $value clock period
      if {$direction eq $measured} {
        set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
      } else {
        unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
      }
    }
    dict for {key value} $port_clocks {
      lassign $key direction port
      lassign $value clock period
      if {$direction ne $measured} continue
      set port_object [get_ports $port]
      puts $out [format "%s %s %s %.4f %s %s" $direction $port $clock $period \
        [get_property $port_object slack_max] [get_property $port_object slack_min]]
    }
  }
}
close $out
