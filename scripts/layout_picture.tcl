# openroad -exit scripts/layout_picture.tcl, with LAYOUT_LEFS, LAYOUT_DEF, LAYOUT_PNG and
# LAYOUT_WIDTH (pixels) in the environment and QT_QPA_PLATFORM=offscreen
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
  save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
}
gui::show $commands false
