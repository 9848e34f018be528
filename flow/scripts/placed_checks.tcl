# the flow stops here on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro placement or an unconnected supply pin
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints and other gaps in the constraints
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose > $setup_report
set report_file [open $setup_report]
set setup_text [string trim [read $report_file]]
close $report_file
if {$setup_text ne ""} {
  lappend failures "check_setup:\n$setup_text"
}

# constraints that match nothing, in every mode's file. The files are read again with
# getters that note an empty match; the stage writes only its database after this, so
# the later stages still read the flow's own constraints.
set ::unmatched {}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$getter ::plain_$getter
  proc ::$getter {args} [string map [list GETTER $getter] {
    set found [uplevel 1 [list ::plain_GETTER {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "[info script]: GETTER $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC_FILES) {
  if {[catch {source $sdc} message]} {
    lappend failures "$sdc does not read: $message"
  }
}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$getter {}
  rename ::plain_$getter ::$getter
}
foreach miss $::unmatched {
  lappend failures "matches nothing: $miss"
}

# macros fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supply pins on a supply net, and a grid whose shapes all join; the cells are not on
# their rows yet, so their own pins are judged by net alone
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend failures "grid of [$net getName]: $message"
  }
}

# netlist for the equivalence check
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

if {[llength $failures]} {
  foreach failure $failures {
    puts "placed check failed: $failure"
  }
  utl::error FLW 920 "[llength $failures] placed checks failed"
}
utl::info FLW 921 "placed checks passed: constraints, macros and supplies"
