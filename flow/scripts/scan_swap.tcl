# every flop becomes its scan twin with SCE on scan_en; SCD holds the flop's own Q
# until the chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp} $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "no scan twin for $name"
  }
  # the twin has more pins, so the instance is made anew under its own name
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set cell_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $cell_name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }

  set output [$inst findITerm Q]
  set hold [$output getNet]
  if {$hold eq "NULL"} {
    set hold [odb::dbNet_create $block "${cell_name}_scan_hold"]
    $output connect $hold
  }
  [$inst findITerm SCD] connect $hold
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# plain flops left behind would break the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^sg13g2_(sdf|slgcp|dl)} [$master getName]]} {
    utl::error FLW 904 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 905 "scan: $swapped flops swapped to scan twins, chains not stitched yet"
