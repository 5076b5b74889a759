# A routed block is shown with its signal wires, a placement without nets.
if { ![info exists ::env(PICTURE_ROUTING)] } {
  gui::set_display_controls "Nets/*" visible false
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 2.5 $::env(PICTURE_PNG)
