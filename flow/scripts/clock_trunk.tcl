# the trunk of each clock tree, every net of it that drives no register or macro clock pin
# itself, is routed at double width and spacing, so that its resistance is halved and its
# coupling stays small; with the clock layer range of the global router it runs on Metal4
# and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driven 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr driven
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
      incr sinks
    }
  }
  if {$driven && !$sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
utl::info FLW 994 "$trunk clock trunk nets at double width and spacing"
