gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
if { $::env(PICTURE_ROUTING) } {
  gui::set_display_controls "Layers/*" visible true
}
save_image -resolution 2.0 $::env(PICTURE_PNG)
