# each clock gate goes to the centre of the registers that it clocks, so that its own
# tree starts among them and its trunk wire is shared by all of them
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 980 "$moved clock gates placed at the centre of their registers"
detailed_placement
