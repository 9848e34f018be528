read_lef -tech $::env(HANDOFF_TECH_LEF)
read_lef -library $::env(HANDOFF_LEF)

set db [ord::get_db]
set out [open $::env(HANDOFF_OUT) w]
set master [$db findMaster $::env(HANDOFF_CELL)]
if {$master eq "NULL"} {
  puts $out "cell missing"
  close $out
  exit 1
}
set micron [[$db getTech] getDbUnitsPerMicron]
puts $out [format "cell %s %.3f %.3f" [$master getName] \
  [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]

# every shape of every pin, then the obstructions
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] [$layer getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  puts $out [format "obstruction %s %.3f %.3f %.3f %.3f" [$layer getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
close $out
