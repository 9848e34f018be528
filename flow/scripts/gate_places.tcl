# each clock gate goes to the centre of the registers that it clocks, so that its own
# tree starts among them and its trunk wire is shared by all of them. A gate that clocks a
# memory goes beside the memory's clock pin instead: the memory must be clocked ahead of
# the registers, and a readout buffer's gate placed among its few control registers stood
# 1.7 to 1.8 mm from the memory, whose clock then came 0.9 to 1.0 ns late.
set block [ord::get_db_block]
set moved 0
set beside 0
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
  set memory ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[$iterm getInst] isPlaced]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory $iterm
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$memory ne ""} {
    set box [$memory getBBox]
    set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]]
    set ys [list [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr beside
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
utl::info FLW 995 "$moved clock gates placed, $beside of them beside the memory that they clock"
detailed_placement

# the tree builder moves gates where it likes (a readout buffer's gate went 1.6 mm from its
# memory), so they stay locked until the tree is built and repaired
foreach inst [$block getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
