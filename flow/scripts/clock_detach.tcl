# memories leave the clock net while the tree is built and join the register tree after
# it, because the tree builder would otherwise give them a macro tree of their own
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm A_CLK] eq "NULL"} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::memory_clock_pins] memory clock pins held off the tree"
