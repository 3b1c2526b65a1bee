set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the viewer runs the drawing commands once it is up
gui::show {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/V1" visible false
  if {[string match *place* $::env(PICTURE)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width 1200 $::env(PICTURE)
} false
