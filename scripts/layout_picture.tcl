# openroad -exit scripts/layout_picture.tcl, with LAYOUT_LEFS, LAYOUT_DEF, LAYOUT_PNG and
# LAYOUT_WIDTH (pixels) in the environment and QT_QPA_PLATFORM=offscreen; LAYOUT_AREA
# (x1 y1 x2 y2 in um) draws a part of the die, with the supplies hidden and the nets of
# LAYOUT_NETS (glob patterns) highlighted
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the picture is drawn only once the viewer runs, so the commands go to it
set commands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
}
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  append commands {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  foreach pattern [expr {[info exists ::env(LAYOUT_NETS)] ? $::env(LAYOUT_NETS) : {}}] {
    append commands "select -type Net -name {$pattern} -highlight 0\n"
  }
  append commands "save_image -area {$::env(LAYOUT_AREA)} -width \$::env(LAYOUT_WIDTH) \$::env(LAYOUT_PNG)\n"
} else {
  append commands {save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)}
}
gui::show $commands false
