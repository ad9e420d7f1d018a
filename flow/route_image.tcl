# Routed picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Draw the signal and clock wires over the cells
proc draw_routing {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.15 $::env(IMAGE_FILE)
}
gui::show draw_routing false
puts "image: $::env(IMAGE_FILE)"
